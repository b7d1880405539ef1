.. ===========================================================================
.. make_signoff_3.rst
.. Release 1.1 from a clean clone, CI and sign-off
.. ===========================================================================

=================================================
Release 1.1 from a clone without tags or history
=================================================

1 The base release in CI
========================

The project's CI clones the repository without its tags. On the release
1.1 tree of run make_signoff_2 it stopped after 343 s, where the ECO's base
was taken from tag v1.0.1 (``fatal: not a valid object name: v1.0.1``). The
rehearsal of that run had cloned the work tree with its tags, so it did
not show the fault.

The base is now rebuilt from committed files: this tree with the base
release's whole RTL (base/1.0.1/rtl, as tagged v1.0.1) in place of this
release's. Before any edit, the ECO stage compares the rebuilt base's
routed DEF and netlist with base/1.0.1/SHA256SUMS: the DEF that three
builds from the tag gave, and the routed netlist of the 1.0.1 hand-off
list. A first version replaced only the link units' RTL. It passed in
CI's rehearsal on commit e9b25b9, but once the solver changed (R30, run
bench_link_reset_2), that change reached the base too, and a fresh clone's
``make signoff`` on commit ea37fbb stopped after 1,051 s, before any edit:

.. code-block:: text

   release base: build/release_base/build/flow/results/ihp-sg13g2/icic/base/7_eco.def differs from the base release's 7_eco.def

Since commit 3487365 the base takes the whole RTL folder of 1.0.1. The
check was also seen failing by hand on the DEF of the 1.1 layout, and on
the base's netlist offered under the DEF's name, and passing on a base
built from the tag:

.. code-block:: text

   release base: .../build/flow/results/ihp-sg13g2/icic/base/7_eco.def differs from the base release's 7_eco.def
   release base: .../build/eco_function/base.v differs from the base release's 7_eco.def

2 CI
====

Each rehearsal ran ``.ci/run`` in ``git clone --no-tags --depth 1`` of the
commit, with an empty home folder, so that no tag and no history is at
hand. The project's CI found no tag in its clone.

==========  ======  =============  ==========================================================
Commit      Result  Wall time      Note
==========  ======  =============  ==========================================================
e9b25b9     pass    2,939 s        base from the link units' RTL; DEF and netlist checksums met
3487365     pass    2,643 s        base from the whole RTL folder of 1.0.1
3b2b25c     pass    2,875 s        the records of this run, the figures and the generated tables added
==========  ======  =============  ==========================================================

3 make signoff from a fresh clone
=================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh ``git clone
--no-tags --depth 1`` of commit 3487365 with an empty build folder. It
rebuilt the base (checksums met), ran the functional ECO, whose report
equals that of run eco_function_2 line for line, built the hand-off, ran
the whole sign-off command and then every project check. It exited 0
after 5,004 s on twelve jobs. The lock item was not applicable, because
no locked limits lay beside the clone. Lines of its output:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 3 s
   PASS  frozen       5 of 5 items passed, 1008 s
   PASS  gatesim      24 of 24 items passed, 991 s
   PASS  rtl          7 of 7 items passed, 2594 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS icic: 30 passed; not applicable: lock, levels, faults, record
   check verdicts: PASS at the slow corner
   check verdicts: PASS at the fast corner
   Verdict: PASS, idle standard-cell power is 9.6% of full load, against at most 15%.
   check clocks: PASS at the slow corner
   check clocks: PASS at the fast corner
   reset check: PASS, 6 control outputs known after reset
   scan shift: PASS, 16 chains, 16726 flops
   handoff sdc check func_typ: PASS, 4 clocks, 129 of 134 ports timed; ...
   handoff sdc check shift_typ: PASS, 1 clocks, 128 of 134 ports timed; ...
   make signoff: PASS

The rebuilt check found the eleven text views equal to views/ of commit
d14a78e, which the work tree's ECO layout wrote. The hand-off SDC check
now includes the typical corner, and passed at all three. The figures
written to runs/signoff.csv (commit f6d5658) changed against run
make_signoff_2 as the table gives.

=======================  =================  =================
Figure                   make_signoff_2     make_signoff_3
=======================  =================  =================
hold_slack_ns            0.0786             0.0795
synth_cells              113,683            113,557
cell_area_um2            2,096,380          2,096,980
power_mw                 115.316            115.324
wire_length_um           6,783,450          6,791,170
=======================  =================  =================

The project's clock check on the same layout gave, at the slow corner:

.. code-block:: text

   clk_core register skew                         0.153 ns  limit  0.000 to  0.600  met
   clk_core insertion                             2.326 ns  limit  0.000 to  3.000  met
   macro offset u_gs_b2.u_macro/A_CLK             1.211 ns  limit  0.800 to  1.500  met
   macro offset u_txfifo_ram.u_macro/A_CLK        1.144 ns  limit  0.800 to  1.500  met
   lnk_rx_clk insertion                           0.914 ns  limit  0.000 to  3.500  met

The first attempt of this run and of CI's rehearsal on 3487365, side by
side, filled the machine's disk with the builds of older clones. Both
stopped on a write error, and both were run again on an emptied disk.

4 Release run
=============

The sign-off command's release run (``--release``, twelve jobs) ran in
the same clone after ``make signoff``, on commit f6d5658, which adds only
the recorded figures to 3487365. It took 2,677 s and exited 0, and its
record check found all 18 figures within 2% of runs/signoff.csv:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS icic: 31 passed; not applicable: lock, levels, faults

The figures of the release run follow.

=====================================  ==========================================
Item                                   Figure
=====================================  ==========================================
Setup, func, slow / typ / fast         +0.564 / +0.628 / +0.653 ns
Hold, func, slow / typ / fast          +0.270 / +0.163 / +0.080 ns
Setup, shift, every corner             0 ns at scan_lockup_8 (time borrowed)
Hold, shift, slow / typ / fast         +0.270 / +0.163 / +0.098 ns
Static IR drop, VDD / VSS              0.166% / 0.213% (limit 2.5%)
Power on the workload, typical         115.3 mW, 100% of pins annotated
Die, aspect                            6,496,360 um2 (3,224 x 2,015 um), 1.60
Synthesized cells                      113,557
Mutants                                27 of 30 caught, control 19 of 20
Coverage, lines / branches             98.2% / 97.4%
Gate-level runs                        24 of 24
Router violations, opens, shorts       0, 0, 0
=====================================  ==========================================

The worst func setup is at the output lnk_tx_d[2] and the worst register
setup is the solver's fetch state (+0.682 ns), one of the ECO's changed
ends. The worst hold is at the transmitter's frame register at the fast
corner.

5 Layout
========

The run printed no checksum of the layout that it built. Its ECO report
equals that of run eco_function_2 line for line, and its rebuilt check
found the eleven text views equal to views/ of commit d14a78e. The routed
netlists of the build that wrote those views, read with ``sha256sum``
after the run, carry the sums of views/MANIFEST.rst below, and the layout
of this run is taken to be that one. The routed netlist names the layout
rather than the GDS, because the GDS header holds the time at which it was
written, so its sum changes with every build.

===========  ================================================================
Layout file  SHA-256
===========  ================================================================
icic.v       b5921e704d478ec2b25c99e7d6aef282ec9e1475474f94d502ab792346e58eb8
icic_pg.v    3d0612ec0e39a482f70cb4133692205075c3c9fd552d4e704c8c9b7ac0027d75
===========  ================================================================

6 Not run here
==============

The lock check has no locked limits beside a clone (N/A in both runs);
``signoff lock`` in the work tree gives LOCK PASS. After 3b2b25c only
records and documents changed.
