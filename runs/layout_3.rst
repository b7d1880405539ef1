.. ===========================================================================
.. layout_3.rst
.. Power of run b and the clock-pin power group
.. ===========================================================================

===================================
Layouts of release 1.3, run 3
===================================

Run b of run layout_2 had no power figure. It was built again in a work
tree of commit 54a98f0 with ``make layout PNR_THREADS=4
CTS_BUF_LIST="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8"``, which is run c's
flow without the size-16 trunk repeaters. Its synthesized netlist equals
release 1.3's. The clock check and the power report at the typical corner
on the full-load window (``make check-clocks clock-tree idle-power``) ran
on it, and the power report ran again on run c's database from its own
extraction, which gave run c's recorded figures exactly.

1 Run b against run c
=====================

Run b's clock check gives the insertion and skew that run layout_2
recorded (2.916 / 0.226 ns), so the flow builds the same layout again.
The table gives both runs.

==================================  ==============  ==============
Figure                              run b           run c
==================================  ==============  ==============
Size-16 trunk repeaters             no              yes (141)
clk_core insertion / skew, slow     2.916 / 0.226   2.683 / 0.232
clk_core insertion / skew, fast     1.201 / 0.089   1.165 / 0.151
Tree cells, levels                  4,957, 18       4,637, 16
Tree wire                           447,691 um      436,583 um
Clock tree power, full load         21.013 mW       20.327 mW
Register power, full load           24.670 mW       24.654 mW
Combinational power, full load      9.271 mW        9.219 mW
Standard-cell power, full load      54.954 mW       54.201 mW
Spare flops' clock pins             0.348 mW        0.348 mW
Idle share                          12.2%           12.2%
==================================  ==============  ==============

On the delivered placement the size-16 trunk repeaters took 320 tree
cells and two levels out of the tree, and lowered the insertion by 0.233
ns, the clock-tree power by 0.686 mW and the standard-cell power by
0.753 mW. Between runs p1 and p2 of run layout_2, whose spare flops hang
on the nearest bank gate, the same repeaters lowered the insertion by
0.056 ns and raised the clock-tree power by 0.885 mW and the
standard-cell power by 0.893 mW. The repeaters' cost therefore changes
sign with the tree's sinks.

2 Group of the spare flops' clock pins
======================================

The power report's clock-tree figure is the timer's Clock group, and its
register figure is the Sequential group. The groups were reported three
times on each database: with full activity, with the spare flops' other
pins held still (which defines the report's spare clock-pin figure), and
with their clock pins held still as well. On run c the last step lowered
the Sequential group by 0.3478 mW and the Clock group by nothing (run b:
0.3479 mW and nothing).

.. code-block:: text

   spare flops' other pins still
   Sequential           2.38102e-02 8.21430e-04 1.09682e-05 2.46426e-02  45.1%
   Clock                9.19858e-03 1.11275e-02 1.43265e-06 2.03275e-02  37.2%
   spare flops' clock pins still as well
   Sequential           2.34624e-02 8.21430e-04 1.09682e-05 2.42948e-02  44.7%
   Clock                9.19858e-03 1.11275e-02 1.43265e-06 2.03275e-02  37.4%

The spare flops' clock pins are thus counted with the registers, not
with the clock tree, and cannot explain the clock-tree miss. What the
tree carries for them is the load of 153 clock pins on their leaf
buffers, about 0.07 mW by calculation (2.94 fF a pin at 1.2 V and 108
MHz). The pins' own 0.348 mW is part of the standard-cell total, which
misses its target by 0.201 mW.

3 Not covered
=============

The group reports came from a timer script and an activity file made for
this run, which are not in the repository, and the activity files were
deleted after the run. The tree's load of the spare flops was calculated,
not measured: taking their clock pins off the nets in memory lowered the
Clock group by 0.144 mW on run c, but that edit may also drop the nets'
extracted wiring, so the figure is an upper bound. No layout confines the
size-16 buffers to named trunks.
