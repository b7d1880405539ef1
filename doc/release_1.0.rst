.. ===========================================================================
.. release_1.0.rst
.. Release notes of version 1.0
.. ===========================================================================

==========================
ETAWAH-ICIC release 1.0
==========================

1 Release
=========

Release 1.0 is the routed ``icic`` block on IHP SG13G2 at 108 MHz, with
NUM_MACS = 3, twelve SRAM macros and 113,514 synthesized cells on a die of
3,224 x 2,015 um (6.496 mm2). The sign-off command's release run on
commit 035115c ends SIGNOFF PASS with nothing open (run release_1).

2 Delivered
===========

The table lists the hand-off. ``make handoff`` builds every item in
build/handoff, and ``make views`` copies the text views to ``views/``.

=========================================  ==========================================
Item                                       Where
=========================================  ==========================================
GDS, netlists with and without supplies    built; size and checksum in views/MANIFEST.rst
SPEF of the slow, typical and fast corner  built; size and checksum in views/MANIFEST.rst
LEF abstract                               views/icic.lef
SDC of the func and shift modes            views/icic_func.sdc, views/icic_shift.sdc
Liberty per mode and corner                views/icic_{func,shift}_{slow,typ,fast}.lib
Per-lane link skew, slow and fast corners  views/link_skew.rst
Idle to full-load power                    views/idle_power.rst
Integration guide                          doc/integration.rst
=========================================  ==========================================

3 Results
=========

The main results of the release layout follow. The README's status table
gives every target with its run.

=====================================  ========================================
Figure                                 Result
=====================================  ========================================
Setup slack, func, slow corner         +0.564 ns
Hold slack, every mode and corner      +0.089 ns
Link skew, worst lane                  lnk_rx_d[4], 0.434 ns margin (slow)
Idle standard-cell power               9.6% of full load
Power on the sustained workload        115.3 mW (typical)
Static IR drop, VDD / VSS              0.166% / 0.213%
Utilization before tree and repair     62.4%
=====================================  ========================================

4 Open items and known limits
=============================

No sign-off check is open. The following limits are known and described
in the design review findings (R28, R29) and the block specification
(section 11).

* The last high phase of lnk_tx_clk can last three clk_core periods
  instead of two when MODE bit 1 is cleared in one of four phases (R28).
* An rst_n assertion can cut a transmitted word after two beats, so the
  partner receives a half word completed with idle beats (R29).
* Three of 30 mutants survive, one argued unreachable and two that no
  input can expose at the ports.
* The layout's netlist is proved equal to the RTL by the sign-off
  command's checks only. The project's own layout proof had not ended
  after 34 minutes and runs outside CI.
* ``make signoff`` was not run in one piece from a clean checkout. Its
  parts ran on the committed files, as run release_1 states.
