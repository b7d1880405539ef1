.. ===========================================================================
.. rc_correlation.rst
.. Wire estimates and extraction against sign-off
.. ===========================================================================

=====================================
Wire estimates against the extraction
=====================================

The layout flow timed on the platform's nominal wire values. Its final
report read the slow setup of the routed layout at -0.19 ns where sign-off
read -0.633 ns on 82 endpoints, and the ECO closed only on sign-off's own
parasitics. This run finds how sign-off extracts, repeats that extraction
in the project (flow/extract.tcl), and fits the estimate values
(flow/rc.tcl) to it. The layouts are the base run's 5_1_grt, 6_final and
7_eco, in the func mode (constraints/icic_func.sdc).

Extraction
==========

Sign-off extracts the routed DEF once in OpenROAD with the kit's rules
(IHP_rcx_patterns.rules) and its cut resistances (20 ohm for Via1 to Via4).
Its typical file is that extraction. The slow and fast files hold the same
values and differ only in the header's capacitance unit (1.12 PF and
0.88 PF), so every capacitance moves by 12% and the resistance stays.
flow/extract.tcl does the same with adjust_rc. The typical file of 7_eco
matched sign-off's byte for byte after the header, and the corner files
matched net by net as follows.

======  =======  ============  =============  ==============
Corner  Nets     Total C (pF)  Total R (ohm)  Nets within 1%
======  =======  ============  =============  ==============
slow    133,269  1244.640      23,401,764     100% (C and R)
fast    133,269  977.932       23,401,764     100% (C and R)
======  =======  ============  =============  ==============

The largest per-net deviation is 0.001%, from the rounding of six digits.
Timed in OpenROAD one corner per session, as sign-off times, the files give
sign-off's figures exactly: -0.6329 ns on 82 ends before the ECO, and
+0.0017 ns setup and 0.0512 ns hold after it.

The router's own extraction, which the flow's final report used, gives the
same rules file far less resistance (0.22 of the kit's total) and spreads
the capacitance differently (per-net median 8% high). The final stage
therefore extracts each corner again with flow/extract.tcl from the final
DEF and repeats its report on those files. In a router session on the
base layout that section read:

.. code-block:: text

   slack slow  setup WNS  -0.634  TNS   -10.407  hold WNS   0.207  TNS     0.000
   slack fast  setup WNS   0.486  TNS     0.000  hold WNS   0.050  TNS     0.000

Estimate values
===============

The extracted resistance is 0.440 ohm/um on Metal2 to Metal5, as the rules
give, plus 20 ohm for each cut, and a fit against the routed lengths of
113,861 signal nets returns these within 1%. The nominal values read
2.5 ohm/um on Metal2 and 2 ohm for a cut. Capacitance was fitted per layer
against the global-route lengths of each net (Metal2 1.467e-4, Metal3
1.625e-4, Metal4 1.410e-4, Metal5 1.409e-4 pF/um at the typical corner) and
against Steiner lengths for the placement values (1.621e-4 pF/um on signal
nets, 1.311e-4 on clock nets). The resistance of the placement values is
weighted by each net's capacitance (1.46 and 2.31 ohm/um), because the
plain ratio is set by the vias of short nets.

With the fitted capacitance the global-route estimates matched the
extracted capacitance within 2% in every band of net length, yet the
endpoint slacks read 0.23 ns late on average. Lowering the capacitance by
9% brought them level, and resistance scaled by one half moved them by
only 0.04 ns, so the capacitance alone carries the correction.

The router estimates from gcell centers, not from taut routes, as soon as
the wire values differ between corners. In a session with both corners
those estimates read the slow setup at -1.01 ns against -0.61 ns, with
twice the spread. flow/rc.tcl therefore gives one set of values, at the
slow corner's capacitance, to both corners.

Timing
======

The table gives the setup at the slow corner and the hold at the fast
corner. Extraction rows come from OpenROAD with one corner a session,
estimate rows from the router with both corners, as the flow runs.

===========================================  ========  ========  ====  =========
Parasitics (layout)                          WNS (ns)  TNS (ns)  Ends  Hold (ns)
===========================================  ========  ========  ====  =========
Sign-off (6_final)                           -0.633    \-        82    0.051
flow/extract.tcl (6_final)                   -0.633    -10.29    82    0.051
Router's extraction, final report (6_final)  -0.189    -0.21     \-    0.079
Nominal, placement estimate (5_1_grt)        -0.672    -50.00    221   0.100
Nominal, global-route estimate (5_1_grt)     +0.142    0         0     0.100
rc.tcl, placement estimate (5_1_grt)         -0.495    -20.76    123   0.057
rc.tcl, global-route estimate (5_1_grt)      -0.605    -12.74    91    0.039
Sign-off (7_eco)                             +0.0017   0         0     0.0512
flow/extract.tcl (7_eco)                     +0.0017   0         0     0.0512
Router's extraction, final report (7_eco)    +0.169    0         0     0.079
Nominal, global-route estimate (7_eco)       +0.136    0         0     0.100
rc.tcl, global-route estimate (7_eco)        -0.230    -1.82     29    0.039
===========================================  ========  ========  ====  =========

Endpoint by endpoint, against the extraction of the same layout, the
estimates differ as follows (estimate minus extraction, in ns). Setup
counts the clk_core ends within 1.5 ns of failing at the slow corner (about
1,100), hold those within 0.3 ns at the fast corner (about 27,000).

===============================  ==============  ================  =============  ===============
Estimate (layout)                Setup mean, sd  Setup, worst 100  Hold mean, sd  Hold, worst 100
===============================  ==============  ================  =============  ===============
Nominal, placement (5_1_grt)     -0.165, 0.187   -0.116            +0.004, 0.010  +0.036
Nominal, global route (5_1_grt)  +0.175, 0.177   +0.480            +0.004, 0.008  +0.041
rc.tcl, placement (5_1_grt)      -0.052, 0.159   +0.035            +0.003, 0.009  +0.030
rc.tcl, global route (5_1_grt)   -0.006, 0.083   -0.001            +0.002, 0.008  +0.007
Nominal, global route (7_eco)    +0.135, 0.134   +0.312            +0.004, 0.008  +0.039
rc.tcl, global route (7_eco)     -0.019, 0.083   -0.055            +0.002, 0.008  +0.006
===============================  ==============  ================  =============  ===============

The worst setup end before the ECO, as each source reads it:

.. code-block:: text

   extraction    u_gs_a1.u_macro/A_DIN[59] (RM_IHPSG13_1P_1024x64_c2_bm_bist)   10.9600   11.5929   -0.6329 (VIOLATED)
   rc.tcl, grt   u_gs_a1.u_macro/A_DIN[59] (RM_IHPSG13_1P_1024x64_c2_bm_bist)   10.9852   11.5899   -0.6047 (VIOLATED)
   nominal, grt  u_gs_a1.u_macro/A_DIN[59] (RM_IHPSG13_1P_1024x64_c2_bm_bist)   11.0250   10.8048    0.2202 (MET)

Data arrival in ns, with the slack in brackets, on named ends. The setup
ends are SRAM write data at the slow corner, the hold ends scan inputs and
a reset pin at the fast corner.

=====================  ===============  ===============  ===============  ===============
Source (layout)        gs_a1 A_DIN[59]  gs_a2 A_DIN[29]  gs_a2 A_DIN[16]  gs_b1 A_DIN[54]
=====================  ===============  ===============  ===============  ===============
Extraction (6_final)   11.593 (-0.633)  11.288 (-0.331)  11.206 (-0.293)  10.870 (-0.073)
Nominal, placement     11.518 (-0.613)  11.524 (-0.654)  10.822 (+0.145)  11.330 (-0.548)
Nominal, global route  10.805 (+0.220)  10.683 (+0.287)  10.590 (+0.342)  10.527 (+0.318)
rc.tcl, placement      11.393 (-0.469)  11.389 (-0.495)  10.723 (+0.252)  11.155 (-0.359)
rc.tcl, global route   11.590 (-0.605)  11.344 (-0.408)  11.233 (-0.305)  10.975 (-0.191)
Extraction (7_eco)     10.944 (+0.062)  10.769 (+0.190)  10.912 (+0.002)  10.779 (+0.013)
Nominal, global route  10.410 (+0.683)  10.428 (+0.539)  10.289 (+0.674)  10.446 (+0.399)
rc.tcl, global route   10.965 (+0.080)  10.784 (+0.150)  10.531 (+0.457)  10.911 (-0.133)
=====================  ===============  ===============  ===============  ===============

=====================  ====================================  ==============  ========================  ==============
Source (layout)        st4_slope_im[5]/SCD work_ncar[0]/SCD  eq_pos[1]/SCD   lnk_tx rptr_q[5]/RESET_B
=====================  ====================================  ==============  ========================  ==============
Extraction             1.148 (+0.051)                        1.076 (+0.059)  1.075 (+0.059)            1.547 (+0.127)
Nominal, placement     1.330 (+0.238)                        1.214 (+0.105)  1.215 (+0.109)            1.715 (+0.159)
Nominal, global route  1.245 (+0.171)                        1.149 (+0.133)  1.143 (+0.127)            1.601 (+0.134)
rc.tcl, placement      1.243 (+0.178)                        1.104 (+0.075)  1.103 (+0.076)            1.619 (+0.147)
rc.tcl, global route   1.233 (+0.105)                        1.143 (+0.072)  1.139 (+0.070)            1.640 (+0.130)
=====================  ====================================  ==============  ========================  ==============

The hold rows are the same on 6_final and 7_eco for the extraction. The
first hold end starts at scan_in[0], whose budget counts from the mean
clock arrival, so its slack follows the estimated clock tree more than its
arrival does.

Final floorplan
===============

The values then ran in a whole flow on the nested macro columns (commit
39536a8 and later, synthesis of 113,526 cells), with a setup margin of
0.1 ns, the project's extraction at the final stage and an ECO on it. The
table gives the slow setup and fast hold of that layout, func mode. The
sign-off row is a slack-only sign-off run (``--only slack``) on 7_eco
after the func round of run eco_2 (commit 1ac7639), which changed no cell,
so 6_final and 7_eco are the same layout there. That run was not kept as
a record of its own.

===========================================  =============  ============
Parasitics (stage)                           Setup (ns)     Hold (ns)
===========================================  =============  ============
rc.tcl, global-route estimate (5_1_grt)      +0.854         +0.106
Router's extraction, final report (6_final)  +0.843         +0.096
flow/extract.tcl (6_final)                   +0.796         +0.067
Sign-off, slack check (7_eco, func round)    +0.796         +0.067
flow/extract.tcl (7_eco, after shift round)  +0.569         +0.089
===========================================  =============  ============

The estimate at global route read the slow setup 0.058 ns early and the
fast hold 0.039 ns early, inside the 0.1 ns margin, and the project's
extraction gave sign-off's figures to the picosecond. The worst setup end
of that layout is a window filter register
(``u_window_a.u_filter_re.rest_b[25]``), no longer a coefficient macro
pin. The shift-mode hold round then added 95 hold buffers and resized 9
cells, after which the func setup at the slow corner read +0.569 ns,
0.227 ns less. The delivered layout is that of the shift round.

Not checked
===========

The values were fitted on the first floorplan's layout. The placement estimates
were judged on the routed netlist with its clock tree, not on a placement
with ideal clocks. The shift mode and the typical corner were not timed.
The clock nets carry about 5% more estimated capacitance than extracted,
because the layer values cannot tell them from signal nets. Twenty-two
nets of 7_eco have global routes that no longer reach their pins. The
final-stage section was run in a router session on the base layout, not in
a whole run of the final stage.
