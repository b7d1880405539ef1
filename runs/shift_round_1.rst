.. ===========================================================================
.. shift_round_1.rst
.. Cost of the shift-mode hold round in func setup
.. ===========================================================================

===========================================
Shift-mode hold round and func setup
===========================================

The routed layout of release 1.0.1 comes from two ECO rounds on the flow's
layout. The func round (variant eco) changed nothing, and the hold round in
shift mode (variant eco_shift, constraints/icic_shift.sdc, hold margin
0.03 ns) gave the base that release 1.1.1 patches. The run records and the
design review put the 0.227 ns that this round costs func setup on hold
buffers at the lnk_rx_d inputs. This run times the layouts before and after
the round again, compares their cells, and finds that the cost comes from
the transmit lanes, lnk_tx_d[7:0] and lnk_tx_frame.

1 Method
========

Each timing session ran scripts/end_slack.tcl in the router
(``$(CHECK_PNR)`` of tools/tools.mk, one thread) on one corner. It reads the
corner's cell and SRAM Liberty files, the variant's 6_final.odb and its
extraction extracted/<corner>_6_final.spef, then sets
``::clock_tree_built`` and reads the SDC, so that the port budgets follow
the mean clock arrival of the extracted tree. It writes the setup and hold
slack of every end. Func mode was timed at the slow corner and shift mode
at the fast corner. A session took under 10 s. Given the corner typ, the
script stopped with ``end slack: FAIL: corner 'typ' is neither slow nor
fast`` and exit 1.

.. code-block:: text

   R=build/flow/results/ihp-sg13g2/icic
   END_SLACK_DB=$R/eco/6_final.odb END_SLACK_CORNER=slow \
   END_SLACK_SPEF=$R/eco/extracted/slow_6_final.spef \
   END_SLACK_SDC=constraints/icic_func.sdc END_SLACK_OUT=slack/eco_slow_func.txt \
   END_SLACK_PATHS='lnk_tx_d[2]' $(CHECK_PNR) scripts/end_slack.tcl

The cells were compared on the two routed DEFs (eco/6_final.def and
eco_shift/6_final.def). A Python script in the build folder, which is not
committed, read the components and the pins of every net, and followed each new
buffer back to the first driver that the round did not add and forward to
the end pins that it feeds. Register names below are given without their
cell suffix (``$_DFF_PN0_`` and the like).

The sessions gave the figures below. The trial SDC is that of section 7.

==========================  ======  ==========  ======  ===================================  ==========
Layout                      Corner  Mode        Ends    Worst end                            Slack (ns)
==========================  ======  ==========  ======  ===================================  ==========
eco/6_final                 slow    func setup  36,882  u_window_a.u_filter_re.rest_b[25]/D  +0.796
eco_shift/6_final           slow    func setup  36,882  lnk_tx_d[2]                          +0.569
eco/6_final                 fast    shift hold  34,399  u_lnk_rx.rise_d_q[5]/D               +0.008
eco_shift/6_final           fast    shift hold  34,399  u_rxfifo_ram.u_macro/A_DIN[26]       +0.089
eco_function_shift/6_final  slow    func setup  36,882  lnk_tx_d[2]                          +0.569
eco_function_shift/6_final  fast    shift hold  34,399  u_rxfifo_ram.u_macro/A_DIN[10]       +0.099
eco/6_final, trial SDC      fast    shift hold  34,371  u_lnk_rx.rgray_q[1]/SCD              +0.045
==========================  ======  ==========  ======  ===================================  ==========

2 Func setup before and after the round
=======================================

The table lists the 20 worst func setup ends at the slow corner. They are
the same 20 ends before and after the round. The lane clock mux input
u_lnk_tx.u_lane_clk_mux.u_cell/A0 is also listed as an end by the timer,
but it lies on the lanes' launch clock and carries the slack of the worst
lane, so it is left out.

===================================  ===========  ==========  ===========  ==========  ===========
End                                  Rank before  Rank after  Before (ns)  After (ns)  Change (ns)
===================================  ===========  ==========  ===========  ==========  ===========
lnk_tx_d[2]                          4            1           +0.853       +0.569      -0.285
lnk_tx_d[0]                          6            2           +0.861       +0.572      -0.288
lnk_tx_frame                         8            3           +0.865       +0.573      -0.292
lnk_tx_d[6]                          7            4           +0.863       +0.577      -0.286
lnk_tx_d[3]                          2            5           +0.847       +0.585      -0.262
lnk_tx_d[1]                          5            6           +0.856       +0.589      -0.267
lnk_tx_d[4]                          10           7           +0.880       +0.589      -0.291
lnk_tx_d[7]                          9            8           +0.874       +0.591      -0.283
lnk_tx_d[5]                          3            9           +0.852       +0.607      -0.245
u_window_a.u_filter_re.rest_b[25]/D  1            10          +0.796       +0.796      +0.000
u_window_a.u_filter_re.rest_b[24]/D  11           11          +0.902       +0.902      +0.000
u_window_a.u_filter_re.rest_b[23]/D  12           12          +1.033       +1.033      +0.000
u_tracker_a.st5_data[48]/D           13           13          +1.058       +1.058      +0.000
u_solver.u_setup.set_w0[58]/D        14           14          +1.067       +1.067      +0.000
u_tracker_a.st5_data[54]/D           15           15          +1.069       +1.069      +0.000
u_tracker_a.st5_data[53]/D           16           16          +1.073       +1.073      +0.000
u_tracker_a.st5_data[49]/D           17           17          +1.077       +1.077      +0.000
u_solver.u_setup.set_w0[60]/D        18           18          +1.077       +1.077      +0.000
u_tracker_a.st5_data[56]/D           19           19          +1.078       +1.078      +0.000
u_tracker_a.st5_data[51]/D           20           20          +1.078       +1.078      +0.000
===================================  ===========  ==========  ===========  ==========  ===========

The nine transmit lanes lost 0.245 to 0.292 ns and became the nine worst
ends. No other end of the 20 changed. The worst slack moved from +0.796 ns
at rest_b[25] to +0.569 ns at lnk_tx_d[2], which is the 0.227 ns of the
records. Sign-off read +0.564 ns on the same layout (run signoff_full_3).

3 Cells added and resized
=========================

The round added 95 buffers, resized 9 cells and moved or removed none,
which matches the ECO's own count (``ECO cells: 95 added, 9 resized, 0
removed``). Every buffer feeds exactly one end. The groups below are given
with the shift-mode hold slack at the fast corner and the loss of func
setup at the slow corner.

=========================  ====  =============================  ==============  ==============  ==============  ============
Group                      Ends  Cells added                    Cells resized   Hold before     Hold after      Setup loss
                                                                                (ns)            (ns)            (ns)
=========================  ====  =============================  ==============  ==============  ==============  ============
Transmit lanes, ports      9     9 buf_1                        9 port buffers  +0.049..+0.057  +0.134..+0.148  0.245..0.292
Receive lanes, D pins      9     9 dlygate4sd2_1, 1 buf_1       none            +0.008..+0.012  +0.130..+0.169  0.324..0.439
Scan data, SCD pins        68    75 buf_1                       none            +0.045..+0.130  +0.134..+0.174  0.090..0.324
RX FIFO write data         1     1 buf_1                        none            +0.067          +0.089          0.053
=========================  ====  =============================  ==============  ==============  ==============  ============

The transmit lanes got a buffer between each lane register and its port
buffer, and every port buffer was sized down to buf_1. Location is the cell
origin in um.

============  =========  =====  ==============  =========  ====================  ===========  ==============  ===========  ==========
End           Buffer     Cell   Location (um)   Input net  Driver pin            Port buffer  Resized         Hold before  Hold after
============  =========  =====  ==============  =========  ====================  ===========  ==============  ===========  ==========
lnk_tx_d[0]   hold45420  buf_1  1540.32, 45.36  net16961   u_lnk_tx.lane_q[0]/Q  output16961  buf_4 to buf_1  +0.049       +0.142
lnk_tx_d[1]   hold45421  buf_1  1526.88, 41.58  net16962   u_lnk_tx.lane_q[1]/Q  output16962  buf_4 to buf_1  +0.050       +0.138
lnk_tx_d[2]   hold45430  buf_1  1553.28, 41.58  net16963   u_lnk_tx.lane_q[2]/Q  output16963  buf_4 to buf_1  +0.051       +0.142
lnk_tx_d[3]   hold45431  buf_1  1528.80, 41.58  net16964   u_lnk_tx.lane_q[3]/Q  output16964  buf_4 to buf_1  +0.053       +0.140
lnk_tx_d[4]   hold45423  buf_1  1549.44, 41.58  net16965   u_lnk_tx.lane_q[4]/Q  output16965  buf_8 to buf_1  +0.053       +0.138
lnk_tx_d[5]   hold45426  buf_1  1551.36, 41.58  net16966   u_lnk_tx.lane_q[5]/Q  output16966  buf_4 to buf_1  +0.051       +0.134
lnk_tx_d[6]   hold45451  buf_1  1554.24, 37.80  net16967   u_lnk_tx.lane_q[6]/Q  output16967  buf_8 to buf_1  +0.057       +0.147
lnk_tx_d[7]   hold45437  buf_1  1577.28, 45.36  net16968   u_lnk_tx.lane_q[7]/Q  output16968  buf_8 to buf_1  +0.051       +0.141
lnk_tx_frame  hold45453  buf_1  1530.72, 41.58  net16969   u_lnk_tx.frame_q/Q    output16969  buf_8 to buf_1  +0.056       +0.148
============  =========  =====  ==============  =========  ====================  ===========  ==============  ===========  ==========

The receive lanes and the RX FIFO data input got the buffers below. The
nine lane ends are the nine ends that the round found under its margin.

==============================  =========  =============  ===============  =========  ============  ===========  ==========
End                             Buffer     Cell           Location (um)    Input net  Driver pin    Hold before  Hold after
==============================  =========  =============  ===============  =========  ============  ===========  ==========
u_lnk_rx.rise_d_q[0]/D          hold45406  dlygate4sd2_1  1666.08, 45.36   net16889   input16889/X  +0.009       +0.136
u_lnk_rx.rise_d_q[1]/D          hold45407  dlygate4sd2_1  1667.04, 34.02   net16890   input16890/X  +0.010       +0.131
u_lnk_rx.rise_d_q[2]/D          hold45410  dlygate4sd2_1  1632.48, 45.36   net16891   input16891/X  +0.012       +0.131
u_lnk_rx.rise_d_q[3]/D          hold45408  dlygate4sd2_1  1657.92, 45.36   net16892   input16892/X  +0.011       +0.138
u_lnk_rx.rise_d_q[4]/D          hold45404  dlygate4sd2_1  1700.16, 30.24   net16893   input16893/X  +0.008       +0.130
u_lnk_rx.rise_d_q[5]/D          hold45402  dlygate4sd2_1  1675.68, 30.24   net16894   input16894/X  +0.008       +0.132
u_lnk_rx.rise_d_q[6]/D          hold45405  dlygate4sd2_1  1662.24, 45.36   net16895   input16895/X  +0.009       +0.169
u_lnk_rx.rise_d_q[6]/D          hold45495  buf_1          1677.12, 41.58   net41323   input16895/X  +0.009       +0.169
u_lnk_rx.rise_d_q[7]/D          hold45403  dlygate4sd2_1  1679.52, 30.24   net16896   input16896/X  +0.008       +0.133
u_lnk_rx.rise_frame_q/D         hold45409  dlygate4sd2_1  1655.52, 37.80   net16897   input16897/X  +0.011       +0.141
u_rxfifo_ram.u_macro/A_DIN[26]  hold45496  buf_1          2321.76, 177.66  net40407   hold44467/X   +0.067       +0.089
==============================  =========  =============  ===============  =========  ============  ===========  ==========

The 75 scan data buffers are listed in section 8. Their ends keep at least
+4.1 ns of func setup, and the RX FIFO data input +36.0 ns in the
lnk_rx_clk domain.

4 Ends under the margin
=======================

The round started from these figures and ended with these (lines of
flow/eco.tcl in the shift round's log):

.. code-block:: text

   ECO start        setup WNS  -0.000 TNS    0.000 ends    0   hold WNS   0.006 TNS    0.000 ends    0
   ECO hold         setup WNS  -0.000 TNS    0.000 ends    0   hold WNS   0.096 TNS    0.000 ends    0
   ECO cells: 95 added, 9 resized, 0 removed

The nine ends under 0.03 ns are the D pins of the rising-edge lane capture
registers. icic_shift.sdc gives every input but the clock a minimum input
delay of 0 ns on clk_core at the mean clock arrival. The timer takes the
clock of a register near the mean as reference, 0.872 ns early and
0.963 ns late at the fast corner. In shift mode test_mode selects clk_core
at the receive clock mux, so rise_d_q[5] is clocked at 0.955 ns. The input
path is one buffer, and the check was met by 0.008 ns.

The table gives the hold check of lnk_rx_d[5] to rise_d_q[5] at the fast
corner.

================================  ==========  ==========
Item (ns)                         Before      After
================================  ==========  ==========
Reference clock arrival           0.872       0.872
Input buffer and wires            0.048       0.047
Hold buffer hold45402             \-          0.117
Data arrival                      0.920       1.036
Capture clock plus uncertainty    1.005       1.005
Library hold time                 -0.093      -0.101
Slack                             +0.008      +0.132
================================  ==========  ==========

The round padded 78 more ends that met the margin, because the router's
hold repair also pads ends that meet it narrowly. It touched all 24 ends
under 0.09 ns and 87 of the 207 under 0.13 ns. Nine of these are the
transmit lanes. The same SDC gives every output a minimum output delay of
0 ns on clk_core, and in shift mode the lane registers are clocked from
clk_core through the lane clock mux at 0.853 ns, 0.11 ns before the
reference register. The table gives the check at lnk_tx_d[2].

=====================================  ==========  ==========
Item (ns)                              Before      After
=====================================  ==========  ==========
Launch clock at lane_q[2]              0.853       0.853
Clock to Q                             0.129       0.129
Hold buffer hold45430                  \-          0.046
Port buffer output16963                0.066       0.113
Wires                                  0.004       0.002
Data arrival at the port               1.052       1.143
Reference clock and margins            1.001       1.001
Slack                                  +0.052      +0.142
=====================================  ==========  ==========

5 Cause
=======

The cost in func setup comes from the shift-mode hold checks of the
transmit lanes. constraints/icic_shift.sdc puts every input and output on
clk_core with a minimum delay of 0 ns. For lnk_tx_d[7:0] and lnk_tx_frame
this makes a hold check that no real shift has, because these ports carry
no scan data and in func mode are timed against the forwarded clock
lnk_tx_clk. The check met the round's margin by about 0.02 ns, and the
round padded it anyway. Because the round times shift mode alone, with a 40
ns period, it saw 29 ns of setup slack at these ports (fast corner) and
took the cheapest hold moves, a buf_1 before each port buffer and the port
buffers sized down from buf_4 and buf_8 to buf_1. At lnk_tx_d[2] in func
mode the buffer adds 0.139 ns, the weaker port buffer on the 50 fF pin load
adds 0.129 ns, the lane register and the wires 0.003 ns, and the capture
clock comes 0.016 ns earlier, so the end loses 0.285 ns. It goes from
+0.853 ns to +0.569 ns and becomes the worst func end, 0.227 ns below the
+0.796 ns of rest_b[25].

The receive lane buffers repaired the only ends that missed the margin,
but those checks have no use in shift either. In shift mode
scan_en selects the SCD input of the lane capture flops, and the D check is
timed only because the kit's Liberty gives the D hold arc of sg13g2_sdfrbpq
no condition on SCE. These buffers cost func setup 0.324 to 0.439 ns at
ends that sit at +3.0 ns in the lnk_rx_clk domain (input budget 15.52 ns of
37.04 ns), which keep at least +2.57 ns. They do not reach the worst func
end. The 75 scan data buffers sit on SCD branches alone and cost nothing
that func timing uses.

6 Release 1.1.1
===============

The shift round of the 1.1.1 ECO (variant eco_function_shift) started at
+0.099 ns of shift-mode hold at the fast corner, above its margin, so it
repaired nothing (``ECO cells: 0 added, 0 resized, 0 removed``). Its DEF
equals that of eco_function, and build/eco/layout/7_eco.def equals it too.
That ECO starts from base/7_eco, whose DEF equals eco_shift/6_final.def,
so the delivered layout keeps all 95 buffers of the 1.0.1 round and the 9
port buffers at buf_1 (checked by name and cell in its DEF). The delivered
layout has the same worst func ends at the slow corner.

===================================  ==========
End, delivered layout                Slack (ns)
===================================  ==========
lnk_tx_d[2]                          +0.569
lnk_tx_d[0]                          +0.572
lnk_tx_frame                         +0.573
lnk_tx_d[6], [3], [1], [4], [7]      +0.577 to +0.591
lnk_tx_d[5]                          +0.607
u_solver.fetch_q[1]/D                +0.682
u_window_a.u_filter_re.rest_b[25]/D  +0.796
===================================  ==========

The 1.1.1 round therefore added no cost of its own, but release 1.1.1
carries the whole 0.227 ns of the 1.0.1 round.

7 Fix
=====

The shift-mode budgets on clk_core should cover the scan and carrier ports
only, as the func constraints do, and leave the link ports without a
shift-mode check. In icic_shift.sdc that means the port lists
``[get_ports -filter "direction == input" {car_* scan_in*}]`` and
``[get_ports -filter "direction == output" {car_* scan_out*}]`` in place of
all inputs and outputs. With that file, eco/6_final gives a worst
shift-mode hold of +0.045 ns at the fast corner (u_lnk_rx.rgray_q[1]/SCD)
and no end under 0.03 ns, so the round would skip its repair and func setup
would stay at +0.796 ns. The carrier ports keep at least +0.355 ns of hold
in shift mode and the scan outputs +0.129 ns. The change alters the
hand-off SDC and Liberty views of shift mode, which were not rebuilt here.

A later shift round that still has ends to repair must not change cells on
the transmit lanes, because it sees no func setup. The lane port buffers
(output16961 to output16969) and the lane nets should be set dont_touch for
that round.

The delivered layout can regain the 0.227 ns by a layout ECO that removes
hold45420, hold45421, hold45423, hold45426, hold45430, hold45431,
hold45437, hold45451 and hold45453 and restores the port buffers to buf_4
(lnk_tx_d[0], [1], [2], [3], [5]) and buf_8 (lnk_tx_d[4], [6], [7],
lnk_tx_frame). The worst func end should then be u_solver.fetch_q[1] at
+0.682 ns. The receive lane buffers cost the worst end nothing and can
stay.

Not checked here: sign-off on any of these layouts, the typical corner,
func hold, and whether the tester strobes the carrier ports while the
chains shift. The trial constraints were timed on eco/6_final only and not
run through a round.

8 Scan data buffers
===================

The table lists the 75 buffers on scan data paths, with the shift-mode
hold of their ends at the fast corner and the func setup at the slow
corner. All are buf_1. Where two or three buffers serve one end, they are
listed from the driver on.

=======================================  =========  ================  ==================================  ====================================  ===========  ==========  ============  ===========
End                                      Buffer     Location (um)     Input net                           Driver pin                            Hold before  Hold after  Setup before  Setup after
=======================================  =========  ================  ==================================  ====================================  ===========  ==========  ============  ===========
u_cfg.ctx_q[347]/SCD                     hold45442  1253.76, 744.66   u_solver.noise_q[5]                 u_solver.noise_q[5]/Q                 +0.107       +0.148      +8.037        +7.925
u_cfg.ctx_q[358]/SCD                     hold45491  1396.32, 748.44   net41313                            hold45373/X                           +0.128       +0.166      +7.919        +7.819
u_cfg.ctx_q[360]/SCD                     hold45474  1404.00, 740.88   net41231                            hold45291/X                           +0.121       +0.159      +7.944        +7.846
u_cfg.ctx_q[381]/SCD                     hold45440  1115.52, 699.30   u_solver.noise_q[9]                 u_solver.noise_q[9]/Q                 +0.106       +0.145      +8.067        +7.962
u_cfg.ctx_q[417]/SCD                     hold45456  1412.16, 604.80   u_tracker_b.prog_gen[2]             u_tracker_b.prog_gen[2]/Q             +0.114       +0.157      +7.996        +7.876
u_cfg.ctx_q[432]/SCD                     hold45459  1433.76, 585.90   u_tracker_b.prog_gen[1]             u_tracker_b.prog_gen[1]/Q             +0.116       +0.156      +7.992        +7.885
u_cfg.en_window_a/SCD                    hold45457  1145.76, 540.54   u_window_a.pipe_seq[2][1]           u_window_a.pipe_seq[2][1]/Q           +0.114       +0.157      +7.958        +7.841
u_eq.carrier[7]/SCD                      hold45460  1672.80, 502.74   u_lnk_rx.macro_q                    u_lnk_rx.macro_q/Q                    +0.116       +0.158      +7.947        +7.833
u_eq.out_rel[1][0]/SCD                   hold45454  1655.52, 536.76   u_lnk_rx.complete_q                 u_lnk_rx.complete_q/Q                 +0.114       +0.153      +7.936        +7.828
u_eq.out_rel[1][7]/SCD                   hold45475  1586.40, 544.32   u_lnk_rx.quit_q[1]                  u_lnk_rx.quit_q[1]/Q                  +0.122       +0.163      +7.903        +7.795
u_eq.u_feed_a.count[12]/SCD              hold45486  1762.56, 430.92   u_lnk_rx.head_q[1]                  u_lnk_rx.head_q[1]/Q                  +0.126       +0.171      +7.898        +7.778
u_eq.u_feed_a.fifo_mem[1][55]/SCD        hold45425  830.40, 404.46    net40453                            hold44513/X                           +0.097       +0.134      +7.905        +7.806
u_eq.u_feed_a.fifo_mem[1][63]/SCD        hold45435  833.28, 396.90    net40445                            hold44505/X                           +0.104       +0.142      +7.872        +7.772
u_eq.u_feed_b.sample[13]/SCD             hold45484  1960.80, 468.72   net40473                            hold44533/X                           +0.126       +0.164      +7.884        +7.785
u_eq.u_mac.prod_re[19]/SCD               hold45419  1697.76, 94.50    u_lnk_rx.dbin_q[2]                  u_lnk_rx.dbin_q[2]/Q                  +0.093       +0.134      +8.511        +8.399
u_eq.u_mac.tap_im[3]/SCD                 hold45468  1806.24, 521.64   u_lnk_rx.crc_q[15]                  u_lnk_rx.crc_q[15]/Q                  +0.119       +0.159      +7.935        +7.826
u_eq.u_mac.tap_re[1]/SCD                 hold45472  1988.16, 536.76   net40491                            hold44551/X                           +0.121       +0.159      +7.891        +7.793
u_eq.u_mac.y_im[0]/SCD                   hold45469  1832.64, 427.14   u_lnk_rx.head_q[31]                 u_lnk_rx.head_q[31]/Q                 +0.119       +0.166      +7.858        +7.735
u_ingest.a_data[2]/SCD                   hold45487  1104.00, 529.20   u_window_a.fifo_rd[1]               u_window_a.fifo_rd[1]/Q               +0.126       +0.166      +7.946        +7.840
u_ingest.a_data[8]/SCD                   hold45448  1110.72, 529.20   u_window_a.line_valid[4]            u_window_a.line_valid[4]/Q            +0.110       +0.148      +7.992        +7.888
u_lnk_rx.dseen_q[1]/SCD                  hold45412  1640.16, 83.16    u_lnk_rx.dgray_q[0]                 u_lnk_rx.dgray_q[0]/Q                 +0.061       +0.144      +8.496        +8.268
u_lnk_rx.dseen_q[1]/SCD                  hold45439  1645.44, 94.50    net41330                            u_lnk_rx.dgray_q[0]/Q                 +0.061       +0.144      +8.496        +8.268
u_lnk_rx.fall_d_q[3]/SCD                 hold45444  1638.72, 41.58    net16960                            u_lnk_tx.fwd_q/Q                      +0.107       +0.146      +5.595        +5.488
u_lnk_rx.rbin_q[0]/SCD                   hold45413  2036.16, 204.12   u_lnk_rx.wgray_q[8]                 u_lnk_rx.wgray_q[8]/Q                 +0.064       +0.144      +8.534        +8.316
u_lnk_rx.rbin_q[0]/SCD                   hold45438  2040.48, 211.68   net41331                            u_lnk_rx.wgray_q[8]/Q                 +0.064       +0.144      +8.534        +8.316
u_lnk_rx.rbin_q[5]/SCD                   hold45414  2073.12, 196.56   u_lnk_rx.wbin_q[4]                  u_lnk_rx.wbin_q[4]/Q                  +0.068       +0.154      +8.498        +8.263
u_lnk_rx.rbin_q[5]/SCD                   hold45465  2069.28, 196.56   net41332                            u_lnk_rx.wbin_q[4]/Q                  +0.068       +0.154      +8.498        +8.263
u_lnk_rx.rgray_q[1]/SCD                  hold45411  2075.52, 230.58   u_lnk_rx.u_sync_rptr.sync_q[0][1]   u_lnk_rx.u_sync_rptr.sync_q[0][1]/Q   +0.045       +0.165      +8.557        +8.234
u_lnk_rx.rgray_q[1]/SCD                  hold45416  2078.88, 234.36   net41329                            u_lnk_rx.u_sync_rptr.sync_q[0][1]/Q   +0.045       +0.165      +8.557        +8.234
u_lnk_rx.rgray_q[1]/SCD                  hold45477  2081.76, 226.80   net41334                            u_lnk_rx.u_sync_rptr.sync_q[0][1]/Q   +0.045       +0.165      +8.557        +8.234
u_lnk_rx.rgray_q[3]/SCD                  hold45418  2079.84, 196.56   u_lnk_rx.wgray_q[1]                 u_lnk_rx.wgray_q[1]/Q                 +0.092       +0.139      +8.452        +8.319
u_lnk_rx.rgray_q[4]/SCD                  hold45415  2078.40, 219.24   u_lnk_rx.wgray_q[6]                 u_lnk_rx.wgray_q[6]/Q                 +0.078       +0.157      +8.458        +8.247
u_lnk_rx.rgray_q[4]/SCD                  hold45467  2081.28, 223.02   net41333                            u_lnk_rx.wgray_q[6]/Q                 +0.078       +0.157      +8.458        +8.247
u_lnk_rx.rgray_q[8]/SCD                  hold45422  2014.56, 189.00   u_lnk_rx.half_data_q[13]            u_lnk_rx.half_data_q[13]/Q            +0.095       +0.138      +8.353        +8.245
u_out.q_addr[1][1]/SCD                   hold45417  1261.44, 204.12   u_lnk_tx.warm_q[1]                  u_lnk_tx.warm_q[1]/Q                  +0.090       +0.167      +6.891        +6.687
u_out.q_addr[1][1]/SCD                   hold45492  1256.16, 200.34   net41335                            u_lnk_tx.warm_q[1]/Q                  +0.090       +0.167      +6.891        +6.687
u_solver.ncar_q[11]/SCD                  hold45452  1502.88, 567.00   u_tracker_b.st3[12]                 u_tracker_b.st3[12]/Q                 +0.112       +0.148      +8.061        +7.966
u_solver.ncar_q[9]/SCD                   hold45434  1509.60, 578.34   u_tracker_b.st2[12]                 u_tracker_b.st2[12]/Q                 +0.103       +0.142      +8.094        +7.989
u_solver.st_valid_q/SCD                  hold45458  1556.64, 585.90   u_tracker_b.st3[14]                 u_tracker_b.st3[14]/Q                 +0.115       +0.150      +8.061        +7.971
u_solver.tap_w_q[6][7]/SCD               hold45466  2171.04, 616.14   u_tracker_b.st1_data[12]            u_tracker_b.st1_data[12]/Q            +0.119       +0.163      +8.010        +7.888
u_solver.u_cmac[0].taps_q[1][2][13]/SCD  hold45462  1814.40, 563.22   u_lnk_rx.b_data_q[28]               u_lnk_rx.b_data_q[28]/Q               +0.117       +0.157      +8.051        +7.942
u_solver.u_cmac[0].taps_q[1][7][7]/SCD   hold45449  1974.24, 574.56   u_lnk_rx.b_data_q[29]               u_lnk_rx.b_data_q[29]/Q               +0.110       +0.147      +8.039        +7.941
u_solver.u_cmac[0].w0_q[36]/SCD          hold45481  1495.20, 725.76   u_tracker_b.solver_valid[0]         u_tracker_b.solver_valid[0]/Q         +0.124       +0.163      +8.036        +7.929
u_solver.u_cmac[1].meta_q[6]/SCD         hold45455  1415.52, 869.40   u_tracker_b.st3[23]                 u_tracker_b.st3[23]/Q                 +0.114       +0.155      +8.022        +7.908
u_solver.u_cmac[1].op_c_q[0]/SCD         hold45494  2259.84, 1311.66  u_tracker_b.late_data[53]           u_tracker_b.late_data[53]/Q           +0.130       +0.174      +7.925        +7.809
u_solver.u_cmac[1].taps_q[1][9][23]/SCD  hold45443  2293.92, 963.90   u_tracker_b.metric[2]               u_tracker_b.metric[2]/Q               +0.107       +0.147      +8.075        +7.967
u_solver.u_cmac[2].taps_q[1][1][21]/SCD  hold45429  2310.72, 888.30   u_tracker_b.st3[27]                 u_tracker_b.st3[27]/Q                 +0.099       +0.138      +8.100        +7.991
u_solver.u_cmac[2].taps_q[1][1][5]/SCD   hold45424  2281.92, 801.36   u_tracker_b.st2[17]                 u_tracker_b.st2[17]/Q                 +0.096       +0.137      +8.090        +7.979
u_solver.u_cmac[2].taps_q[1][2][11]/SCD  hold45433  2295.36, 786.24   u_tracker_b.st2[56]                 u_tracker_b.st2[56]/Q                 +0.103       +0.140      +8.087        +7.987
u_solver.u_cmac[2].taps_q[1][3][6]/SCD   hold45427  2289.60, 910.98   u_tracker_b.st3[19]                 u_tracker_b.st3[19]/Q                 +0.098       +0.135      +8.105        +8.005
u_solver.u_cmac[2].taps_q[1][4][11]/SCD  hold45479  2267.52, 824.04   u_tracker_b.st2[20]                 u_tracker_b.st2[20]/Q                 +0.123       +0.164      +8.016        +7.902
u_solver.u_cmac[2].taps_q[1][4][17]/SCD  hold45450  2327.04, 820.26   u_tracker_b.st2[57]                 u_tracker_b.st2[57]/Q                 +0.111       +0.151      +8.058        +7.946
u_solver.u_cmac[2].taps_q[1][4][26]/SCD  hold45485  2283.84, 706.86   u_tracker_b.st1_first               u_tracker_b.st1_first/Q               +0.126       +0.173      +8.011        +7.879
u_solver.u_cmac[2].taps_q[1][4][6]/SCD   hold45432  2287.68, 910.98   u_tracker_b.st3[24]                 u_tracker_b.st3[24]/Q                 +0.102       +0.148      +8.091        +7.958
u_solver.u_cmac[2].taps_q[1][5][20]/SCD  hold45483  2281.92, 744.66   u_tracker_b.hist_sym[0]             u_tracker_b.hist_sym[0]/Q             +0.126       +0.168      +8.041        +7.926
u_solver.u_cmac[2].taps_q[1][5][26]/SCD  hold45447  2289.60, 676.62   u_tracker_b.hold_im[15]             u_tracker_b.hold_im[15]/Q             +0.109       +0.150      +8.087        +7.974
u_solver.u_cmac[2].taps_q[1][5][7]/SCD   hold45446  2269.92, 653.94   u_tracker_b.hold_re[12]             u_tracker_b.hold_re[12]/Q             +0.108       +0.147      +8.064        +7.957
u_solver.u_cmac[2].taps_q[1][6][5]/SCD   hold45461  2286.72, 778.68   u_tracker_b.st2[24]                 u_tracker_b.st2[24]/Q                 +0.116       +0.157      +8.014        +7.903
u_solver.u_setup.g_new_b[23]/SCD         hold45480  1676.64, 1202.04  net41112                            hold45172/X                           +0.123       +0.162      +7.990        +7.889
u_solver.u_setup.new_passes_q[3]/SCD     hold45463  1418.40, 876.96   u_tracker_b.st3[22]                 u_tracker_b.st3[22]/Q                 +0.118       +0.159      +8.005        +7.892
u_tracker_a.capture[2][60]/SCD           hold45488  744.96, 1621.62   net40992                            hold45052/X                           +0.128       +0.165      +4.198        +4.102
u_tracker_a.prog_pos[8]/SCD              hold45428  1518.24, 635.04   u_tracker_b.prog_pos[11]            u_tracker_b.prog_pos[11]/Q            +0.098       +0.141      +8.014        +7.897
u_tracker_a.st1_data[16]/SCD             hold45436  960.96, 680.40    u_window_a.u_filter_im.center_a[1]  u_window_a.u_filter_im.center_a[1]/Q  +0.104       +0.144      +8.008        +7.900
u_tracker_a.st1_data[3]/SCD              hold45489  1025.76, 665.28   u_window_a.line_im[3][2]            u_window_a.line_im[3][2]/Q            +0.127       +0.168      +7.954        +7.840
u_tracker_a.st1_data[7]/SCD              hold45441  935.52, 676.62    u_window_a.line_im[2][0]            u_window_a.line_im[2][0]/Q            +0.106       +0.146      +7.996        +7.887
u_tracker_a.win_sel[2]/SCD               hold45445  1090.56, 619.92   u_window_a.line_seq[4][1]           u_window_a.line_seq[4][1]/Q           +0.107       +0.146      +8.012        +7.905
u_window_b.fifo_mem[0][13]/SCD           hold45471  2076.48, 498.96   u_lnk_rx.b_data_q[17]               u_lnk_rx.b_data_q[17]/Q               +0.121       +0.164      +7.883        +7.768
u_window_b.fifo_mem[2][30]/SCD           hold45473  2089.92, 540.54   u_lnk_rx.b_data_q[19]               u_lnk_rx.b_data_q[19]/Q               +0.121       +0.165      +7.871        +7.753
u_window_b.fifo_mem[3][17]/SCD           hold45482  2031.84, 483.84   net40480                            hold44540/X                           +0.125       +0.165      +7.878        +7.771
u_window_b.fifo_mem[3][22]/SCD           hold45470  2079.36, 574.56   u_tracker_b.st1_data[11]            u_tracker_b.st1_data[11]/Q            +0.120       +0.165      +7.832        +7.724
u_window_b.line_re[1][2]/SCD             hold45476  2098.56, 585.90   u_tracker_b.st1_data[7]             u_tracker_b.st1_data[7]/Q             +0.122       +0.169      +7.834        +7.722
u_window_b.line_re[2][2]/SCD             hold45490  2128.32, 593.46   u_tracker_b.st1_data[24]            u_tracker_b.st1_data[24]/Q            +0.127       +0.172      +7.813        +7.707
u_window_b.pipe_valid[2]/SCD             hold45464  1996.80, 491.40   net40469                            hold44529/X                           +0.118       +0.155      +7.903        +7.808
u_window_b.u_filter_re.center_a[4]/SCD   hold45478  2156.64, 601.02   u_tracker_b.st1_data[0]             u_tracker_b.st1_data[0]/Q             +0.123       +0.166      +7.847        +7.740
u_window_b.u_filter_re.far_a[4]/SCD      hold45493  2177.28, 593.46   net41045                            hold45105/X                           +0.129       +0.166      +7.885        +7.789
=======================================  =========  ================  ==================================  ====================================  ===========  ==========  ============  ===========
