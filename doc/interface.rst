Findhorn-UCID interface
=======================

Findhorn-UCID takes UCI decoding jobs on two AXI4-Stream inputs and returns
one result packet per job on an AXI4-Stream output. Thresholds, control and
counters sit behind a 32-bit APB slave in its own clock domain. This note
gives everything that can be seen at the ports and registers. The decoding
rules themselves (code selection, rate recovery, list decoding, DTX test) are
in the specification, section "Decoding rules", and are part of this
interface: a result is correct when it equals what those rules give, bit for
bit.

Ports
-----

All ports except ``apb_*`` are synchronous to ``core_clk``. The ``apb_*``
ports are synchronous to ``apb_clk``, which is asynchronous to ``core_clk``.
Both resets are active low and may be asserted at any time; each must be
held low for at least 16 cycles of its own clock with that clock running.

==================  =====  =========  ============================================
Port                Dir    Width      Use
==================  =====  =========  ============================================
core_clk            in     1          decoder clock, 800 MHz
core_rst_n          in     1          decoder reset, active low
s_desc_tdata        in     64         job descriptor
s_desc_tvalid       in     1
s_desc_tready       out    1
s_llr_tdata         in     128        sixteen soft bits a beat
s_llr_tuser         in     8          job tag, repeated on every beat
s_llr_tvalid        in     1
s_llr_tlast         in     1          last beat of a soft-bit packet
s_llr_tready        out    1
m_res_tdata         out    64         result beats
m_res_tvalid        out    1
m_res_tlast         out    1          last beat of a result packet
m_res_tready        in     1
apb_clk             in     1          register clock, 100 MHz
apb_rst_n           in     1          register reset, active low
apb_psel            in     1
apb_penable         in     1
apb_pwrite          in     1
apb_paddr           in     12         byte address
apb_pwdata          in     32
apb_prdata          out    32
apb_pready          out    1
apb_pslverr         out    1
scan_en             in     1          scan shift enable, 0 in functional mode
test_mode           in     1          test mode, 0 in functional mode
scan_in             in     17         chains 0 to 15 in core_clk, 16 in apb_clk
scan_out            out    17         same chains
==================  =====  =========  ============================================

In functional mode ``scan_en`` and ``test_mode`` must be 0. Scan chains are
stitched after synthesis, so in the RTL ``scan_in`` is unused and
``scan_out`` is driven low.

All three streams follow AXI4-Stream: a transfer happens on a rising edge of
``core_clk`` at which both ``tvalid`` and ``tready`` are high. The block never
lowers ``m_res_tvalid`` or changes ``m_res_tdata`` or ``m_res_tlast`` before
the beat is taken, except at a core reset.

Jobs
----

A job is one descriptor and one soft-bit packet with the same tag. Jobs are
decoded one at a time and their results leave in the order in which their
descriptors were accepted.

Descriptor
~~~~~~~~~~

===========  =========  ===================================================
Bits         Field      Meaning
===========  =========  ===================================================
[7:0]        TAG        job tag, echoed in the result
[10:8]       FORMAT     UCI format index, selects the DTX threshold
[15:11]      --         ignored
[26:16]      A          payload size in bits, 3 to 1706
[31:27]      --         ignored
[45:32]      E          rate-matched length in soft bits, 1 to 16383
[47:46]      --         ignored
[63:48]      NOISE      noise estimate, unsigned Q8.8
===========  =========  ===================================================

The descriptor FIFO holds four descriptors. A descriptor leaves the FIFO
at most 4 ``core_clk`` cycles after the first beat of its own packet is
taken. ``s_desc_tready`` is high when the FIFO has room, CTRL.ENABLE is 1,
the core is out of reset and the core holds a complete copy of the registers
(see Resets).

A descriptor is out of range, and its job ends with status DESC_ERROR, when
any of these hold:

* A is below 3 or above 1706, or E is 0;
* for a Reed-Muller job (A from 3 to 11), E is below A;
* for a polar job, E_r is below K_r + n_PC or above 8192, where E_r, K_r and
  n_PC are as defined in the specification.

The packet of an out-of-range job is still consumed up to its ``tlast``
(matched by tag, as below) and discarded, whatever its length, so such a job
never ends with PACKET_ERROR.

Soft-bit packet
~~~~~~~~~~~~~~~

Soft bit ``16*b + i`` of a packet is in ``s_llr_tdata[8*i+7:8*i]`` of beat
``b``, as a two's complement number. A positive value favours bit 0. The
value -128 is taken as -127. The packet holds ceil(E/16) beats, and the last
one carries ``s_llr_tlast``. Soft bits beyond E in the last beat are ignored.
Soft bits are in rate-matcher output order (the channel interleaver is
undone upstream).

Every beat carries its job's tag in ``s_llr_tuser``. The block judges a packet
by the tag on its first beat:

* tag equal to the oldest queued descriptor's tag: the packet belongs to that
  job;
* any other tag: the packet is accepted and dropped up to and including its
  ``tlast`` beat, the descriptor stays queued, no result is produced, and
  the DROPPED counter counts it.

A packet of the right tag whose ``tlast`` comes before beat ceil(E/16), or
that has no ``tlast`` on that beat, ends its job with status PACKET_ERROR. In
the second case the beats that follow are dropped up to and including the
next ``tlast``. Tags on the later beats of a packet are not checked.

``s_llr_tready`` is low while no descriptor is queued, unless a packet is
being dropped. A sender must therefore send each descriptor no later than
its packet. The sender must give different tags to any eight consecutive
jobs, so that the tail of a packet cut by a core reset can never match a new
descriptor.

The packet of job *n+1* may arrive while job *n* is decoded: there are two
soft-bit buffers, one filling while the other is decoded. ``s_llr_tready``
is low while both are full. A job of any status holds one buffer from the
first beat of its packet until its last result beat has left.

Result packet
~~~~~~~~~~~~~

A decoded job (status OK, DTX or CRC_FAIL) returns a header beat, a metric
beat and ceil(A/64) payload beats. A job with status DESC_ERROR or
PACKET_ERROR, and the abort packet, return the header beat alone.
``m_res_tlast`` marks the last beat.

Header beat:

===========  =========  ===================================================
Bits         Field      Meaning
===========  =========  ===================================================
[7:0]        TAG        the job's tag (0 in the abort packet)
[10:8]       FORMAT     the job's format (0 in the abort packet)
[11]         --         0
[14:12]      STATUS     see below
[15]         POLAR      1 for a polar job, 0 for Reed-Muller or no decode
[26:16]      A          the descriptor's A (0 in the abort packet)
[27]         TWO_CB     1 when the payload was split into two code blocks
[31:28]      --         0
[47:32]      CYCLES     decode cycles, see below
[63:48]      --         0
===========  =========  ===================================================

CYCLES is, for a polar job, the largest over its code blocks of the
``core_clk`` cycles from the start of that code block's decoding to its
decision, and for a Reed-Muller job the cycles from the start of its decoding
to its decision. It saturates at 65535 and is 0 when nothing was decoded.
CYCLES leaves out the cycles from the packet's last beat to the start of
decoding and from the decision to the header. On an idle block, the header
of a job with one 1,024-bit code block is offered at most 8,000 cycles after
its packet's last beat.

Metric beat:

===========  =========  ===================================================
Bits         Field      Meaning
===========  =========  ===================================================
[19:0]       CORR       correlation of the decoded codeword, signed
[31:20]      --         0
[51:32]      MAG        sum of stored soft-bit magnitudes, unsigned
[63:52]      --         0
===========  =========  ===================================================

Payload beats: payload bit ``a_j`` is bit ``j mod 64`` of payload beat
``j / 64``. Unused bits of the last payload beat are 0.

=======  ============  ==================================================
STATUS   Name          Meaning
=======  ============  ==================================================
0        OK            decoded, CRC passed (or no CRC), not DTX
1        DTX           decoded, the DTX test declared no transmission
2        CRC_FAIL      decoded, not DTX, a code block's CRC failed
3        DESC_ERROR    the descriptor was out of range
4        PACKET_ERROR  the packet's tlast was early or late
5        ABORT         first packet after every core reset
=======  ============  ==================================================

In a DESC_ERROR or PACKET_ERROR header, TAG, FORMAT and A echo the
descriptor (A as its raw 11-bit field), and POLAR, TWO_CB and CYCLES are 0.
Such a header leaves only after the packet's ``tlast`` beat has been taken,
and the job is being received until then.

DTX takes precedence over CRC_FAIL. The payload of a DTX or CRC_FAIL job is
still the decoder's best word.

The result stream stalls the decoder when ``m_res_tready`` is low: the block
holds a finished job until its result has left, and may meanwhile fill the
other soft-bit buffer.

Registers
---------

The APB slave has no wait states: ``apb_pready`` is high in every access
phase, except during an APB reset. Addresses are byte addresses of 32-bit
registers, and ``apb_paddr[1:0]`` is ignored. ``apb_pslverr`` is high in the
access phase of a write to a read-only or unmapped address and of a read
from an unmapped address. Such a write changes nothing, and such a read
returns 0.

=======  ==========  ====  ===========  ==================================================
Offset   Name        Acc   Reset        Fields
=======  ==========  ====  ===========  ==================================================
0x000    ID          RO    0x55434944   block identifier
0x004    CTRL        RW    0x00000003   [0] ENABLE, [1] DTX_EN
0x008    STATUS      RO    --           [0] CORE_READY, [1] BUSY
0x020    THRESH0     RW    0x00004000   [15:0] DTX threshold of format 0, [16] DTX_OFF
...      ...         RW    0x00004000   one register a format
0x03C    THRESH7     RW    0x00004000   [15:0] DTX threshold of format 7, [16] DTX_OFF
0x040    JOBS        RO    0            results sent, every status but ABORT
0x044    DTX_JOBS    RO    0            results with status DTX
0x048    CRC_FAILS   RO    0            results with status CRC_FAIL
0x04C    ERRORS      RO    0            DESC_ERROR and PACKET_ERROR results
0x050    DROPPED     RO    0            packets dropped on a tag mismatch
=======  ==========  ====  ===========  ==================================================

Unused bits read as 0 and are ignored on writes. The thresholds are
unsigned Q0.16. THRESHn[16] (DTX_OFF) exists in release 1.2 of
``ucid8_top`` only. In releases 1.0 and 1.1 bit 16 is unused, so it reads 0
and is ignored on writes.

* ENABLE: while 0, ``s_desc_tready`` is low. Queued jobs still complete.
* DTX_EN: while 0, no job is declared DTX. While 1, a job is declared DTX
  when the DTX test holds and DTX_OFF of its format is 0.
* DTX_OFF (THRESHn[16], release 1.2): while 1, no job of format n is
  declared DTX, and its status is CRC_FAIL or OK as its CRC gives. It is
  meant for a format whose transmission is known, such as CSI part 2 after
  a decoded part 1. Software that writes 0 to the bit, the value it reads
  back in release 1.1, sees no change.
* CORE_READY: the core is out of reset and holds the current register image.
* BUSY: a job is queued, being received, decoded or sent.

The counters are 32 bits wide, wrap, and are cleared by a core reset only.
A result is counted when its last beat is taken, and a dropped packet when
its first beat is taken.
They and STATUS live in ``core_clk`` and are copied to the APB side after
every change. A read returns the copy, which can lag the core by up to 8
``core_clk`` plus 8 ``apb_clk`` cycles.

Register values reach the core through a handshake, as one image of
ENABLE, DTX_EN and the eight thresholds (130 bits). In release 1.2 the
eight DTX_OFF bits join it (138 bits) and follow the thresholds in every
rule below. A job uses the CTRL and THRESH values that the core holds when
its descriptor is accepted. A write whose access phase ends at least 8
``apb_clk`` plus 16 ``core_clk`` cycles before a descriptor is accepted
applies to that job. For a descriptor accepted sooner, the order of the
write and the job is free.

Resets
------

**Core reset alone** (``core_rst_n`` low). The reset is synchronized to
``core_clk``, in assertion and in release, so that every port changes only
after a clock edge. From the second ``core_clk`` edge after ``core_rst_n``
falls until the second edge after it rises, ``s_desc_tready``,
``s_llr_tready`` and ``m_res_tvalid`` are low. The job in progress is
abandoned, both soft-bit buffers and the descriptor FIFO are emptied, and
the counters are cleared. The APB registers keep their values. After the
reset the core reloads the whole register image from the APB side and only
then raises ``s_desc_tready``. The reload ends, and ``s_desc_tready`` can
rise, within 16 ``apb_clk`` plus 32 ``core_clk`` cycles after the reset ends,
while the APB side is out of reset. Until the reload the core's copy holds
the reset values (DTX_OFF 0), which no job uses. The first result after every
core reset is a single ABORT beat, offered within 64 ``core_clk`` cycles
after the reset ends, which closes and voids any result packet that the
reset cut short. A receiver discards it. Beats of a soft-bit packet cut by
the reset are dropped by the tag rule once the next descriptor is queued.

**APB reset alone** (``apb_rst_n`` low). The reset is synchronized to
``apb_clk`` in the same way. While it is asserted ``apb_pready`` is low.
The registers return to their reset values (DTX_OFF to 0). The core ignores
the register handshake while the APB reset is asserted, keeps its own copy
(DTX_OFF included) meanwhile, and reloads the whole image once the reset
ends. The reload ends within the same time after the reset ends.
Descriptors accepted before the reload completes use the old values. After
the reload, a read returns the value that the core uses. The counters are
copied to the APB side again after the reset.

Both resets may overlap in any order.

**Test mode.** While ``test_mode`` is 1 an asserted reset pin acts at once,
past its synchronizer, so that scan shift and capture see a reset that does
not depend on clock edges. The synchronizer's own output still resets the
domain as well. In functional mode ``test_mode`` must be 0, and the pin then
reaches no gate but the synchronizer's first stage.
