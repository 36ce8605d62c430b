Top, first placement
====================

The first placement of the top ran on the RTL as it stood, with the
partition as its committed abstract. The flow's own checks stopped it:

::

    Warning: There are 2 unconstrained endpoints.
      u_apb.u_apb_rst.stage1$_DFF_P_/D
      u_core_rst.stage1$_DFF_P_/D
    [WARNING PSM-0039] Unconnected instance u_polar.u_psf/VDD at location (164.826um, 107.072um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

* The resets had a set_max_delay but no input delay, so the timer started
  no path at the pins. Each reset now has a zero input delay on its own
  clock, which only starts the bound.
* The partition's own M9 straps ended at its outermost M8 pins, short of
  the core's straps, which stopped at its outline. The partition grid now
  adds no straps and only joins the core's M9 straps, which run over the
  partition, to its M8 pins.

With both fixed the placement ran, and two kinds of path remained:

::

    Startpoint: apb_rst_n (input port clocked by apb_clk)
    Endpoint: apb_pready (output port clocked by apb_clk)
                              -3814.0   slack (VIOLATED)
    core_clk -2765.0 u_polar.u_corr.soft_q[7]$_DFF_P_ u_polar.u_corr.corr_step_q[12]$_DFF_P_

* Synthesis builds the reset synchronizer's test bypass without glitches.
  Its consensus term leaves a path from the reset pin to the ready and
  valid outputs even with test_mode at 0, and the bound of 1.25 ns from the
  pin then met the APB output budget of 5 ns. The bound now ends at the
  register data pins, and the pin-to-output path is timed as an ordinary
  port path.
* The correlator summed a whole word in one cycle. That was an RTL matter
  and was pipelined there.

===================  =============  ==============
Figure               First run      Next RTL
===================  =============  ==============
setup WNS at SS      -3,814 ps      -22.7 ps
setup TNS            -108 ns        -38.8 ps
cells                103,612        95,480
placed area          35,460 um2     33,402 um2
===================  =============  ==============

Slack is from placement parasitics with ideal clocks.

These runs were made on files that were not yet committed. Their sources
landed in commit 688bb49, which the runs table gives as ``uncommitted:688bb49``.
