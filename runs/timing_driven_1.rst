.. ===========================================================================
.. timing_driven_1.rst
.. Timing-driven global placement weighed at global route
.. ===========================================================================

=============================================
Timing-driven placement, trial 1
=============================================

Both runs start from the same netlist (synthesis of commit 9617dc5 and
later, 113,526 cells), the nested macro columns, the wire values of
``flow/rc.tcl`` and repair margins of 0.1 ns for setup and hold, on four
threads, and stop at global route (``make grt``). The only difference is
GPL_TIMING_DRIVEN, which lets the global placer weight the nets of the
worst paths. Slack is the flow's own report after the repair at global
route, on estimated wires, func mode.

=====================================  ==============  ==============
Figure                                 Timing-driven   Default (off)
=====================================  ==============  ==============
Final placement HPWL (um)              6,965,501       6,289,978
Overflow after global route (tracks)   120             1
Setup WNS after the tree, slow (ns)    +0.809          +0.312
Setup WNS at global route, slow (ns)   +0.741          +0.854
Setup WNS at global route, fast (ns)   +0.738          +0.767
Hold WNS at global route, fast (ns)    +0.101          +0.106
Setup and hold TNS at global route     0               0
=====================================  ==============  ==============

With timing weights the placer pulled tracker B's capture registers and
port registers towards the coefficient macros' pin channel on the east
side: 116 gcell edges overflow, all horizontal, at the channel's mouth
(x 2,440 to 2,470 um, y 1,145 to 1,230 um) and one spot at tracker A's
mouth (x 763 um), each with ``u_tracker_*.capture`` nets among the
sources. The placement is 11% longer in wire, and the better slack after
the tree is lost again once the router detours round the mouths.

Decision
========

Timing-driven placement stays off (``GPL_TIMING_DRIVEN = 0`` in
``flow/config.mk``): it gives no setup gain at global route and
overflows where the default placement does not.

Not run here: detailed routing of the timing-driven placement.
