.. ===========================================================================
.. eco_clear_2.rst
.. Power of the counter clear, the clock halo, and spare reach after it
.. ===========================================================================

==========================================
Counter clear: power, halo and spare reach
==========================================

Run eco_clear_1 left the change of release 1.3.1 at 72.305 mW of
sign-off power on the workload, against the target of 72.3 mW. This
record finds the cause, gives the stage's fix and its two trials, and
measures the spare reach for the spares that the change leaves. The
sign-off and release runs of the change are in run make_signoff_7. All
ran in the work tree on the commits of this record.

1 Cause
=======

Sign-off's power table gives each instance's power. Against release
1.3's sign-off run (make_signoff_6's layout), the change's first layout
(changed DEF 8b539dc7...) added 0.052 mW:

==========================================  =========
Instances                                   Added, uW
==========================================  =========
Clock buffers (clkbuf_*)                    37.9
Repair buffers (fanout*, max_cap*)          6.4
Other logic                                 6.1
Registers                                   1.5
Spare cells, the 159 used included          -0.1
==========================================  =========

The clock buffers' added power is switching power, and no clock net
changed. The typical corner's SPEF of the two runs gives the clock nets
0.2407 pF more, which at 1.2 V and 108 MHz is 37.4 uW. The new wires of
the change ran beside clock wires: ``scripts/clock_coupling.py`` measures
the length over which a rerouted net's wire runs parallel to a clock wire
on the same layer, by distance in tracks.

.. code-block:: text

   327 rerouted nets, 4674 clock nets
   Layer    Tracks  Parallel run (um)
   Metal2        1          84.1
   Metal2        2         170.2
   Metal3        1        1232.6
   Metal3        2         459.4
   Metal4        1         782.1
   Metal4        2         453.9
   Metal5        1         301.0
   Metal5        2          95.0
   all           1        2399.8
   all           2        1178.6

The clock net that gained most, clknet_4_0_0__000812_ (25.0 fF, 3.9 uW
at its size-16 driver), has 312 um of the change's wire on the next
track. A clock net switches twice a cycle, a counter's D net seldom, so
the coupling counts in power on the clock side.

2 Fix: a halo beside clock wires
================================

The hold step of the metal-only stage now keeps the first track on each
side of every clock wire on Metal2 to Metal5 free for the change's routes
(``--clock-halo``, flow/metal_eco.mk). Three forms of the halo were tried,
each as ``make metal-eco`` and a sign-off run of the power, slack and,
from the second on, antenna checks on the changed DEF.

=======================================  ==============  ==============  ==========  ===============  =========
Halo                                     Parallel run    Clock nets'     power_mw    Counter ends,    Antenna
                                         at one track    added C, pF                 func slow
=======================================  ==============  ==============  ==========  ===============  =========
None (run eco_clear_1)                   2,400 um        0.2407          72.305      +0.799 ns        passed
a. Blockages over whole tracks           3 um            0.0815          72.281      +0.848 ns        3 nets
b. Fixed wiring of the clock nets        35 um           not measured    72.280      +0.623 ns        passed
c. Blockages cut clear of held shapes    31 um           0.0886          72.282      +0.815 ns        passed
=======================================  ==============  ==============  ==========  ===============  =========

a. Blockages over the track on each side of a clock wire, the clock wire
   included. The route met power and slack, and a two-track form on
   Metal3 to Metal5 left the counter ends at +0.694 ns. The recording run
   made on it ended SIGNOFF FAIL on the antenna check alone: three of the
   change's nets broke the Metal4 ratio of 200 at a gate (up to 229.9),
   and the stage's own check, added after it, finds four (changed DEF
   fd3d0f88...). The blockages overlapped held wiring, which the router
   counted as 167,620 violations, so its route never closed and its cure
   of antennas, which comes at the close, never ran.
b. The halo as fixed shapes of the clock nets, which the router does not
   count where they overlap held wiring. The route closed, but the shapes
   shut 13 pins of the change in until they were cut around its 528 cells
   on Metal2, and the counter end u_cfg.hdr_errors_q[6] fell to +0.623 ns:
   its D detour (_087457_, from the existing nor2_1 to the spare a21oi)
   kept its length, 341 to 346 um, but its capacitance at the slow corner
   rose from 48.8 to 62.9 fF next to other wiring.
c. Blockages over the free part of each track only: each strip beside a
   clock wire is cut clear of every held shape grown by the spacing, 3.0
   million shapes with via pads, and on Metal2 of the change's cells. The
   router counted no violation against held wiring, closed, found four
   antenna violations and cured them with four jumpers. This is the
   stage's default.

The stage now also checks the antenna rules on the whole changed layout
(flow/metal_eco_final.tcl) and fails on a violation. On the DEF of form a
it failed: ``metal ECO antennas: FAIL, 4 nets break a rule``.

``make eco-metal`` with form c (changed DEF SHA-256 f4276f98..., equal
to the trial's byte for byte, 55,151 um of the change's wire):

.. code-block:: text

   clock halo: 132466 blockages of 1 tracks on Metal2,Metal3,Metal4,Metal5, cut clear of 3020834 held shapes and, on Metal2, of 528 cells of the touched nets
   [INFO GRT-0302] Inserted 4 jumpers for 4 nets.
   metal ECO rules: PASS, no violation
   metal ECO antennas: PASS, no net breaks a rule
   metal ECO check: PASS, 327 nets changed as the map says, all else identical
   spare check: PASS, 2547 spare cells (153 flops) keep their master and place, 159 used as the map says and the rest their tie-offs
   changed layers: 9 (Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5) over 327 nets
   Verdict: EQUIVALENT (register by register, scan_en = 0, test_mode = 0)

``scripts/clock_coupling.py`` on it:

.. code-block:: text

   Layer    Tracks  Parallel run (um)
   Metal2        1          29.1
   Metal2        2         156.3
   Metal3        1           1.0
   Metal3        2         673.0
   Metal4        1           0.8
   Metal4        2         546.4
   Metal5        2         227.0
   all           1          30.9
   all           2        1602.7
   clock nets' capacitance: 54.9527 pF before, 55.0412 pF after, +0.0886 pF

The 29 um left at one track on Metal2 lie beside the change's cells, where
the halo is cut for pin access. The rest of the clock nets' added
capacitance is at two tracks and at crossings on the layers above and
below. The counter ends of the trial's timing tables
(scripts/counter_ends.py) are:

.. code-block:: text

   Mode    Corner           Ends   Worst setup  Worst hold
   func    slow_1p08V_125C     80       +0.815       +1.044
   func    typ_1p20V_25C       80       +4.031       +0.614
   func    fast_1p32V_m40C     80       +5.847       +0.367
   shift   slow_1p08V_125C     80      +31.556       +1.044
   shift   typ_1p20V_25C       80      +34.772       +0.614
   shift   fast_1p32V_m40C     80      +36.588       +0.367

The router's log of the scratch session still ends with violations of
the blockages against supplies, cells and fill, which it does not count;
the rule check of the stage runs on the changed DEF without blockages.

3 Hand-off
==========

``make eco-views`` rebuilt views/1.3.1 from this layout. Against the
views of run eco_clear_1, the clock tree reads 20.341 mW at full load
(20.366 mW before the halo; release 1.3: 20.327 mW), standard cells
54.230 mW, the idle share stays 12.3%, and the worst transmit lane margin
stays 0.719 ns at the slow corner and 0.889 ns at the fast corner. The
MANIFEST now names ``make eco-views``. Run eco_clear_1 said that the
hand-off netlist of the change lists the fill cells and release 1.3's
does not: both list the same 122,436 fill and decap cells of 250,960
instances, so that was wrong.

4 Spare reach after the change
==============================

``make eco-spare-reach`` (scripts/spare_reach.py) gives, for every
register of a unit, the distance to the centre of the nearest spare
group with a free cell of each kind, before the change and for the
spares that it leaves. nand counts nand2, a21oi, a22oi and o21ai.

.. code-block:: text

   spare reach: 15757 registers, 2547 spare cells, 159 used by the change, 2388 left
   Unit                                  Regs       any      nand      nor2       inv       buf      mux2      xor2     delay      flop  Farther
   u_cfg                                  684   142/142   142/144   142/406   142/406   142/146   142/289   142/390   142/142   142/142      632
   u_eq                                  1024   142/142   142/142   142/352   142/352   142/142   142/236   142/352   142/142   142/142      189
   u_ingest                               192   133/133   133/140   133/350   133/350   133/133   133/242   133/343   133/133   133/133      190
   u_lnk_rx                               295   141/141   141/141   141/179   141/179   141/141   141/175   141/179   141/141   141/141       43
   u_lnk_tx                               114     94/94     94/94    94/219    94/219     94/94    94/156    94/219     94/94     94/94       81
   u_out                                  585   142/142   142/179   142/322   142/322   142/142   142/216   142/322   142/142   142/142      341
   u_rst_core                               2   101/101   101/101   101/101   101/101   101/101   101/101   101/101   101/101   101/101        0
   u_solver                              9597   144/144   144/144   144/207   144/207   144/144   144/207   144/207   144/144   144/144       95
   u_tracker_a                            498   143/143   143/146   143/248   143/248   143/143   143/248   143/248   143/143   143/143       61
   u_tracker_a (SRAM capture and port)    423   896/896   896/896   896/896   896/896   896/896   896/896   896/896   896/896   896/896        0
   u_tracker_b                            496   140/140   140/140   140/147   140/147   140/140   140/147   140/147   140/140   140/140       15
   u_tracker_b (SRAM capture and port)    423   899/899   899/899   899/899   899/899   899/899   899/899   899/899   899/899   899/899        0
   u_window_a                             584   141/141   141/145   141/352   141/352   141/141   141/287   141/328   141/141   141/141      429
   u_window_a (SRAM capture and port)     128   926/926   926/926   926/926   926/926   926/926   926/926   926/926   926/926   926/926        0
   u_window_b                             584   142/142   142/142   142/142   142/142   142/142   142/142   142/142   142/142   142/142        0
   u_window_b (SRAM capture and port)     128   926/926   926/926   926/926   926/926   926/926   926/926   926/926   926/926   926/926        0

The change used every nor2 and inverter of its 20 groups (22 each), 18 of
their 20 mux2 cells, 19 of 20 xor2 cells, 67 of 86 nand-type cells and 11
of 42 buffers, and none of their delay cells or flops. A next change at the register map finds a free nand, buffer,
delay cell or flop within 146 um of every u_cfg register, but the nearest
free nor2 or inverter lies up to 406 um away, within the reach of 670 um
of run eco_count_1 but at half of it. The SRAM capture and port registers
keep their distances of release 1.3, over 890 um.

5 Not covered
=============

Only the power, slack and antenna checks judged the halo's trials; the
whole sign-off of form c is run make_signoff_7. Form b's clock nets'
capacitance was not measured, and the two-track form's worst counter end
was not traced. The jumpers come from the router's cure at the close of
its route, which the stage does not call by name, so a router without
that cure leaves the violations to the stage's antenna check. No bench
run places a link event in the cycle of a clear.
