.. ===========================================================================
.. handoff_sdc_2.rst
.. Hand-off SDC views of release 1.3, hierarchy check
.. ===========================================================================

===================================
Hand-off SDC, release 1.3
===================================

The hand-off SDC views state the reference latency of clk_core behind the
carrier and scan budgets as numbers for each corner, taken from the
reference register of each mode and corner in the delivered layout (run
handoff_sdc_1 gives the method). Run handoff_sdc_1 recorded them on an
earlier layout (commit 24fc9b8, 2.007 to 2.218 ns at the slow corner). The
table gives those of release 1.3's views, written by ``make handoff`` in
the recording run of run make_signoff_6.

======  ==================  ==================  ==================  ==================
Corner  func, early (ns)    func, late (ns)     shift, early (ns)   shift, late (ns)
======  ==================  ==================  ==================  ==================
slow    2.3429              2.5895              2.3464              2.5934
typ     1.4768              1.6323              1.4791              1.6348
fast    0.9894              1.0935              0.9909              1.0952
======  ==================  ==================  ==================  ==================

Release 1.2's views gave 2.431 to 2.687 ns at the slow corner. The
release 1.3 tree reaches its registers about 0.09 ns earlier.

1 Check
=======

``make handoff-sdc-check``, part of ``make signoff``, timed the hand-off
netlist at every corner in the five sessions of run handoff_sdc_1 for
each mode and corner. Every mode and corner passed:

.. code-block:: text

   handoff sdc check func_slow: PASS, 4 clocks, 129 of 134 ports timed; view at the top against the
     project's setup -0.2173 hold -0.2174 ns (credit up to 0.2466); under the hierarchy, slack apart
     from the top's without drivers up to setup +0.2135 hold -0.2049 ns ... ; 0 misses
   handoff sdc check func_typ: PASS, ... setup -0.1368 hold -0.1367 ns (credit up to 0.1555) ...
   handoff sdc check func_fast: PASS, ... setup -0.0910 hold -0.0911 ns (credit up to 0.1041) ...
   handoff sdc check shift_slow: PASS, 1 clocks, 85 of 134 ports timed; ... setup -0.1974 ...
   handoff sdc check shift_typ: PASS, ... setup -0.1557 hold -0.1555 ns (credit up to 0.1557) ...
   handoff sdc check shift_fast: PASS, ... setup -0.0739 hold -0.0739 ns (credit up to 0.1043) ...

2 Limits
========

Within a hierarchy the timer applies a clock or budget set on a block pin
at the leaf pins inside, so the block's wire from the pin to its first
cell is left out. The slack there differs from the top's by up to +0.214
ns in setup and -0.205 ns in hold at the slow corner. The check reports
these differences and does not judge them. The view at the top is
pessimistic by up to 0.217 ns (slow) against the project's constraints at
the carrier and scan ports, within the common-path credit of 0.247 ns
that the timer gives the reference register.
