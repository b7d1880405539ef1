.. ===========================================================================
.. release_1.1.1.rst
.. Release notes of version 1.1.1
.. ===========================================================================

============================
ETAWAH-ICIC release 1.1.1
============================

1 Release
=========

Release 1.1.1 has the function and the routed layout of release 1.1. It
rearranges the functional ECO as the specification's ECO rule asks, lets
CI judge the delivered layout, tests the receiver's capacity, and takes
every figure from the release's own records. ``make signoff`` from a
clone without tags ends SIGNOFF PASS on the ECO's configuration with every
project check passed, and the release run ends SIGNOFF PASS with the lock
judged (run make_signoff_4). The design review table lists the findings
of the review of release 1.1 as H1 to H8.

2 Changes
=========

The table lists the changes. None reaches the ports or the layout.

====================================  ===================================================================
Item                                  Change
====================================  ===================================================================
Sources                               rtl/, tb/, model/, tests/ and design.json hold release 1.0.1's
                                      sources. Releases 1.1 and 1.1.1 are patches under eco/, applied
                                      to a copy (H3)
Sign-off configuration                signoff/icic_eco.toml for the ECO, with [frozen] keeping the base's
                                      placement and goals on the change figures. signoff/icic.toml is the
                                      frozen design's (H3)
CI                                    Proves the delivered layout's netlist equal to the RTL in two steps,
                                      and runs the early and floorplan checks on the base's placement (H2)
Receiver capacity                     258 words (256 in the RX FIFO, two read ahead) in the block and
                                      interface specifications and the model. Run pairing fills the
                                      receiver past it (H6)
Mutant survivors                      Proofs run on the delivered RTL. The reply queue pick
                                      (8) and the CMAC write-back buffer (96) are proved
                                      unobservable, as 10 and 12 were (H5)
Floorplan check                       Nets without wires counted by class, an unrouted net fails (H2)
Macro power                           views/macro_power.rst, an estimate from the macro model (H7)
Integration tables                    From one release run, checked against the delivered layout (H4)
ECO patch script                      Fills a plain Tcl template (H8)
Build settings                        The Makefile gives the kit's and the flow's folders defaults, so
                                      that ``make signoff`` runs in an empty environment
====================================  ===================================================================

3 Layout
========

The layout is that of release 1.1. The rearranged ECO gives its routed DEF
byte for byte (run eco_function_3). Against the base it adds 205 cells,
removes 76, resizes one and moves three tie cells, and sign-off counts 567
rerouted nets.

The goals of the ECO's configuration (signoff/icic_eco.toml at commit
3d64816) were set to these measured figures. They bound the cells added,
removed and moved and the nets rerouted at exactly 205, 76, 3 and 567. Sign-off's
567 rerouted nets are the 362 nets whose wiring changed in the project's
ECO report and the nets of the 205 new cells. The one resized cell has no
goal.

The ECO copies the cones of the changed ends. The copies hold 179 cells
where about 18 are needed, and they cost the end fetch_q[1] about 0.69 ns.

4 Building the releases
=======================

Release 1.0.1 builds with ``make synth flow-layout`` from this tree,
release 1.1 with ``make eco-layout ECO_PATCHES=eco/release_1.1.patch`` and
release 1.1.1 with ``make eco-layout``. No tag or history is needed.

5 Open items and known limits
=============================

* The scan lockup latch's borrowed time and the shift hold padding (G2,
  G3 and H1) need a new layout.
* The ECO's copied cones are not minimized. The worst register end,
  fetch_q[1], is an ECO end with +0.682 ns.
* The mutant proofs are made unit by unit and joined by argument. The
  CMAC buffer survivor (96) is unobservable only for an array of three
  units or fewer.
* The frame pattern of release 1.1 does not work with a partner die of
  release 1.0 or 1.0.1.
