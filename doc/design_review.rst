Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second review of the plan added six
cases (S1 to S6), the review of the eight-path derivative three more
(D1 to D3), the review of the functional ECO dtx_off four (E1 to E4), and
the review of the derivative's recovery (revision B, release 1.3) five
(P1 to P5). Each finding below changed the plan or the specification before
the RTL was written, or for E1 to E4 and P1 to P5 before the stages
concerned were built, and each has a test or run that would fail if the
design got it wrong. Bench runs are named by
their plusargs (``test=polar`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A clone inside a stage-6 node: the g read the left partial sum
       through the stage-6 pointer and took the parent's sum, so the clone's
       values, codeword and CRC were wrong.
     - high
     - The stage-s left partial sum is read through the stage s-1 pointer at
       the g and at every later combine.
     - test=polar (list cases whose winner is a cloned path, and two
       N = 1024 words whose winner is cloned twice in the last stage-6
       node), every polar result compared with the model
   * - R2
     - Shortened positions at +127 lifted every candidate's correlation
       (A = 40, E = 96), and saturated repeats made a clean word score 0.35
       (A = 11, E = 288).
     - high
     - Correlation and magnitude sum over the stored, saturated values, with
       shortened positions left out.
     - test=dtx
   * - R3
     - Gated units never saw the reset, and a registered ready accepted a
       descriptor at the first edge of reset.
     - high
     - Clock gates whose registers have a reset include it in their
       enables, ready and valid are gated by the synchronized reset, reset
       lasts at least 16 cycles.
     - test=core_reset (no transfer while in reset with tvalid high), the
       four-state reset simulation
   * - R4
     - A core reset in mid-packet, or an early or late tlast, misaligned
       every later job; A = 500 with E = 300 had no rule.
     - high
     - Job tag on the descriptor and every beat, packets end at tlast,
       misframed packets give PACKET_ERROR, descriptors are range-checked.
     - test=core_reset, test=errors
   * - R5
     - A core reset cleared the core's register copy while APB kept the
       programmed values, and an APB reset could send a default to the core.
     - medium
     - The core reloads the whole image after its reset and ignores the
       handshake while the APB side is in reset.
     - test=core_reset, test=apb_reset, test=apb
   * - R6
     - The Reed-Muller decoder was undefined for A = 3 to 5, and could
       return a word outside the code.
     - medium
     - At least one mask, and outputs on unused basis columns discarded.
     - test=rm (every payload for A = 3 to 5)
   * - R7
     - The core was sized as if the PSF were loose cells, so the first
       placement would start at 54 to 57% utilization.
     - high
     - The core is sized from top cells, SRAMs and the PSF's whole
       footprint.
     - floorplan check in CI (utilization at the first placement)
   * - R8
     - The word-pair hold register was not counted: 2,048 flops that double
       the fill of an 18 um pin channel.
     - high
     - Hold registers counted, pin channels of 24 um.
     - first synthesis count and channel density in the runs record
   * - R9
     - The SRAM clock advance set at SS left a few ps of hold at FF.
     - medium
     - At least 40 ps of advance at FF, and no SLVT flop drives an SRAM pin.
     - hold at FF on SRAM pins in the first routed run
   * - R10
     - Sign-off adds the locked 3 mW to the power that the SRAM view
       already states, so each macro counts about 5.3 mW.
     - low
     - No change to the limit. The drop figure is an upper bound.
     - the power report's macro figure in the IR record
   * - S1
     - Without normalization a 12-bit metric saturates on an ordinary noisy
       word (A = 100, E = 1024, magnitudes 32, 20% wrong signs) and all
       paths tie before most information bits.
     - high
     - The smallest active metric is subtracted from every path at each
       leaf before the penalty is added and the sum saturated.
     - test=normalize. The case as found, with every magnitude equal,
       turned out not to be decodable by the list under the tie rule
       (min-sum gives exact zeros and ties fill the list); it stays in the
       set as a tie stress case, and three words at magnitudes 32 and 48 with
       25 to 30% wrong signs, which an unnormalized 12-bit metric loses, show
       the fix.
   * - S2
     - After a core reset, dropping a mismatched packet together with the
       head descriptor kept the streams two jobs apart for ever.
     - high
     - A mismatched packet is dropped and the head descriptor kept, with no
       result. Each beat is judged by its tag.
     - test=core_reset, test=errors (foreign tag)
   * - S3
     - An asynchronously asserted reset gated ready and valid between clock
       edges, where a running neighbour could sample them half-changed.
     - high
     - The reset synchronizer synchronizes assertion as well as release.
     - test=core_reset (outputs change only after an edge)
   * - S4
     - A core reset during a result packet left the receiver with an open
       packet, into which the next job's result merged.
     - medium
     - The first result after every core reset is a one-beat ABORT packet
       that closes any open packet.
     - test=core_reset
   * - S5
     - After an APB reset the registers read back as defaults while the core
       kept using the old thresholds.
     - medium
     - The core reloads the whole image when the APB reset ends, and jobs
       accepted after the reload use it.
     - test=apb_reset
   * - S6
     - The second word of a pair had no register and was lost before its
       last slice, which a model that holds its output would hide.
     - high
     - Both words of a pair are registered, and the SRAM model shows its
       read data for one cycle only.
     - every polar run, with the one-cycle SRAM model
   * - D1
     - Release 1.0 had 47.0 ps of SRAM clock advance on buf0 at the tree
       stage and 39.1 ps in the final layout, since the SRAM's clock came
       11.4 ps later and its registers 3.5 ps later. A tree aimed at 45 ps
       ends near 37 ps, and the derivative's clock nets are longer.
     - medium
     - The derivative's tree aims at 50 ps at FF. The ECO stage measures
       every SRAM on extracted wires and moves the clock cell of any SRAM
       below 40 ps to SLVT, and the final stage reports all ten.
     - the final stage's SRAM clock report of the derivative, and hold at FF
       on every SRAM pin in its sign-off
   * - D2
     - The partition's pin count was put at about 3,000. Each unit has 360
       ports whatever the list size, so eight paths give 3,306 pins, 1,440
       on each of the north and south edges.
     - low
     - The specification derives the partition's outline from both its
       cells and its pins and states which binds.
     - the derivation in the specification (section "Eight-path
       derivative"), and the floorplan check's pins by edge
   * - D3
     - If the partition's drop grew with its current, 0.35% at four paths
       would become 0.87% at eight, over its 0.8%. The drop follows the
       current per feed point and the distance from an edge cell to the
       nearest feed, which the top's 10.8 um strap lattice can leave at up
       to 10.8 um.
     - low
     - The partition's width and place put a strap of each net within 5 um
       of its west and east edges.
     - sign-off's IR drop of the derivative's partition, and the floorplan
       check's rule on the straps at the partition's edges
   * - E1
     - Incremental routing was not held to the touched nets. The router
       also moves neighbouring nets and clock trunks whatever their wire
       type, and a pin without access can make it rip up untouched nets.
       ``nets_rerouted`` then counts nets that the patch never named, and a
       moved clock trunk can take the SRAM clock advance below 40 ps at FF
       (release 1.0 lost 8 ps to routing alone), with hold misses on SRAM
       paths that the ECO's repair never visits.
     - medium
     - The wiring of every unchanged net, clock nets first, is held as
       special wiring in a scratch session, and only the changed nets are
       routed. Every macro's clock advance is reported on the ECO'd layout
       and must stay at least 40 ps.
     - the ``[frozen]`` clock_tree item and the ``nets_rerouted`` goal in
       the sign-off of ucid8_dtx_off, the final stage's SRAM clock advance
       report of all ten macros, and hold at FF on every SRAM pin in
       sign-off
   * - E2
     - The flop count missed the held image. ``image_data`` in
       ``ucid_apb_regs`` is a held 130-bit register in apb_clk, so 138 bits
       add eight flops beside the eight DTX_OFF bits and the eight core
       copies, 24 flops with 16 in apb_clk. An except list written from 16
       flops would leave eight sinks unlisted and fail the ``[frozen]``
       clock_tree item.
     - low
     - The count is 24 flops, and the ungated ``core_clk`` leaf of the core
       copies is named.
     - the ``[frozen]`` clock_tree item, and the scan shift check
       (own-scan) on the ECO'd layout
   * - E3
     - ``apb_pwdata[16]`` would be read without a port buffer. Release 1.1
       leaves it unread, so a cone copied from the new synthesis would make
       the pin drive eight write multiplexers directly and change its load
       in the hand-off Liberty.
     - low
     - The ECO inserts the boundary buffer, and the ECO's configuration
       drops the port from its list of unread inputs.
     - sign-off's electrical check (every port has a buffer), and the
       Liberty comparison with release 1.1
   * - E4
     - The ``cells_added`` goal left out repair. The eight core copies feed
       the capture about 200 um away, and each of the 24 new scan joins may
       need a hold cell, none of which is in the synthesized difference.
     - low
     - The goal's margin covers one set of repair buffers on each long new
       net and one hold cell on each new scan join.
     - the goal itself, with the counts by kind in the runs record "ECO
       dtx_off"
   * - P1
     - The read-side bound contradicted the SRAM clock advance. The tree is
       about 1.6 times slower at SS than at FF and the SRAM view is
       typical only, so 40 ps of advance at FF is over 120 ps of derated
       skew against the read-capture registers at SS; a bound of 120 ps
       could be met only by cutting the advance below R9 and D1.
     - high
     - The bound is dropped and the advance of at least 40 ps at FF stays.
       Hold on the read data is repaired only on the routed layout's
       extracted parasitics, each SRAM's clock driver is slowed there to
       45 ps of advance, and a scripted stage after routing removes each
       hold cell whose removal keeps hold slack above the repair margin at
       SS and FF.
     - read-path hold at SS and FF in sign-off of ``ucid8b``, the SRAM
       clock advance of all ten macros (own-sram-clock), and the read-data
       hold cells by stage (own-added-cells)
   * - P2
     - The insertion target lay below the floor that the partition sets: its
       registers lie 177 to 195 ps behind its clock pin at SS, so the top's
       registers cannot sit much below 330 to 350 ps nominal.
     - high
     - No insertion target; the insertion is held at release 1.2's (P3).
     - flat timing with the partition (own-flat), and hold on the
       partition's input pins in sign-off
   * - P3
     - Lowering the insertion broke the drop-in: every core_clk arc of the
       hand-off Liberty would move by tens of ps, which the SoC's tree,
       balanced to release 1.2's arcs, does not see.
     - high
     - The port registers' mean core_clk arrival stays within 5 ps of
       release 1.2's at SS and FF: chains of clock buffers below the root
       buffer, matched on the placement estimate before and after the SRAM
       clock cells hang on them.
     - own-port-arrival on the clock figures of the final layout, and the
       hand-off comparison of the abstract and the Liberty arcs with release
       1.2's (handoff-compare)
   * - P4
     - The flat setup target had no mechanism: the worst flat path runs from
       the partition through a processor of the top back into the
       partition, and shares its clock path up to the partition pin.
     - medium
     - Flat setup no worse than release 1.2's +1.0 ps, with the worst path
       traced and its lever named in the runs record.
     - own-flat on the final layout
   * - P5
     - The baselines mixed two builds: the read-data and scan-in counts came
       from a build before the pin plan, the total from the release layout.
     - low
     - Every "before" figure comes from one count by kind of release 1.2's
       final layout, rebuilt from its commit.
     - own-added-cells, whose bad case is that count
       (``tests/own/added_cells/ucid8_dtx_off.txt``), and the runs record
       "Revision B of the derivative's top"
