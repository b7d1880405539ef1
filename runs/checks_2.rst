.. ===========================================================================
.. checks_2.rst
.. The project's own checks on the delivered layout
.. ===========================================================================

==========================
Project checks, second run
==========================

The project's checks ran on the delivered layout, 7_eco of commit 2941bfd
(the layout of signoff_full_3 and release_1), with the project's
extraction of that layout at each corner (flow/extract.tcl, the same
values as sign-off's). ``make views`` wrote the link skew and idle power
reports (views/link_skew.rst, views/idle_power.rst), and ``make -k
check-clocks reset-check scan-shift`` the rest.

The routed netlists of that layout carry the sums below, from
views/MANIFEST.rst of commit 2941bfd.

===========  ================================================================
Layout file  SHA-256
===========  ================================================================
icic.v       81f0dcb10005c8baa25d31aaa1f06e472ea875eca09597627b7384c8c94c5ca9
icic_pg.v    34366f332245c845f49b658c1e4660a5693c5d9870ea700b5518c7188cb14fbe
===========  ================================================================

=======================================  ===========================  =============================  ======
Check                                    Limit                        Measured                       Result
=======================================  ===========================  =============================  ======
clk_core register skew, slow / fast      0.6 ns                       0.150 / 0.103 ns               met
clk_core insertion, slow / fast          3.0 ns                       2.323 / 1.072 ns               met
Macro clock offset, slow                 0.8 to 1.5 ns                1.144 to 1.210 ns              met
Macro clock offset, fast                 reported only                0.473 to 0.508 ns              \-
lnk_rx_clk insertion, slow / fast        3.5 ns                       0.908 / 0.376 ns               met
RX lanes, pin-to-capture less clock      within +-1.2 ns              worst lnk_rx_d[4], 0.434 ns    met
                                                                      margin slow, 0.892 ns fast
TX lanes, change after each edge         9.259 +- 1.0 ns              every lane, both corners       met
Idle to full-load power, typical         15%                          9.6%                           met
Control outputs after reset, 4-state     all known                    6 of 6 known                   met
Scan shift through every chain           all chains                   16 chains, 16,726 flops        met
=======================================  ===========================  =============================  ======

The macro clock offset window is a slow-corner figure (block
specification, section 10), so the fast-corner offset is reported and
judged by sign-off's setup and hold at the macro pins, which pass.

Each check was seen to fail once on a bad input. The clock check failed
the fast-corner offset against the window before the window was tied to
the slow corner. The link skew script failed on a lane whose capture
buffer was moved away from its pin (-0.102 ns margin) and on a wrong
clock; those two runs were made on an earlier layout and are not kept.
In this run the floorplan check, given a configuration with a die of
3,410 x 2,015 um against the placed layout, failed its outline item:

.. code-block:: text

   FAIL  die as configured      DIE_AREA 0 0 3410 2015
   PASS  utilization            62.4% (2012875 of 3224780 um2 free; target 62 +- 1, scan in, before tree and repair)

Not run here: the clock check at the typical corner. The first attempt of
this run failed because the clock check's parasitics were named before
they were defined in the make include, so the extraction did not run; the
fix (commit of the same name in the log) reran it.
