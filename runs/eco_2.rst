.. ===========================================================================
.. eco_2.rst
.. ECO rounds of the final floorplan
.. ===========================================================================

========================
Timing ECO, final layout
========================

``make eco-layout`` at commit 1ac7639 ran the two ECO rounds on the routed
layout of the nested macro columns, each on the project's extraction of
the layout that it starts from (flow/extract.tcl, slow and fast corners).
The first round repairs loads, setup and hold in func mode with the
layout's constraints. The second repairs hold in shift mode
(constraints/icic_shift.sdc), whose input budgets on clk_core the layout's
constraints do not hold, and the final stage of that round times func mode
again on a new extraction.

=====================================  ============  ============  ============
Figure (ns)                            6_final       Func round    Shift round
=====================================  ============  ============  ============
Setup, func, slow                      +0.796        +0.796        +0.569
Hold, func, fast                       +0.067        +0.067        +0.089
Hold, shift, fast                      +0.006        +0.006        +0.096
Cells added / resized                  \-            0 / 0         95 / 9
Router violations, antenna             0, 0          0, 0          0, 0
=====================================  ============  ============  ============

The func round found every end above its margins (0.05 ns setup, 0.03 ns
hold) and changed nothing. The worst shift-mode hold end was
``lnk_rx_d[5]`` to ``u_lnk_rx.rise_d_q[5]``, an input that shift mode
times against clk_core with a minimum delay of 0 through the test clock
mux, while func mode times it against lnk_rx_clk. The hold buffers on
such inputs cost func setup 0.227 ns at the slow corner, which still
leaves +0.569 ns. Sign-off read the same layout at +0.564 ns setup and
+0.089 ns hold (signoff_full_3).

Not run here: a func round after the shift round. Its final report was
read instead, and showed no end under the func round's margins.
