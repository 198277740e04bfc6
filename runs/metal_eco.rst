.. ----------------------------------------------------------------------------
.. metal_eco.rst    Run record: the release 1.2 metal-only change
.. ----------------------------------------------------------------------------

=====================================
Run record: release 1.2 metal-only ECO
=====================================

1. Base
=======

The release 1.2 base is the release 1.1 RTL with the spare cells of the
Bufflehead-RSZ Specification, section 14.1, and the rail-end feeds of the
power grid (Run record: static IR drop on VSS). Commit b3f131e holds it.
``make signoff`` from a clean checkout of that commit (run 25, eight
threads) rebuilt the layout from the RTL, and its sign-off run ended in
SIGNOFF PASS with 28 checks passed. The first sign-off process of that run
was ended by the kernel for lack of memory while a second sign-off ran beside
it, so the command was started again on the same build and passed. The
digest of the base's final DEF is ``runs/base_digest.sha256``, written by
``make base-digest``, and ``make signoff`` holds every later rebuild of the
base to it.

The following lines are from that run.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 324 s
   PASS  ir           2 of 2 items passed, 1069 s
   PASS  rtl          7 of 7 items passed, 1279 s
   SIGNOFF PASS bufflehead_rsz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the project's checks in that run, scan shift, the four-state checks, the
gate timing check at three levels, the spare check, the gated-flop and SLVT
shares, the power targets, the timing models and five of the six constraint
read-backs passed. The shift-mode constraint read-back at TT failed on the
scan outputs by 16.6 ps against a 12.0 ps allowance, because the flat session
gave no reconvergence credit to the scan ports. The check was corrected in
commit 7905a64 (Run record: hand-off views, section 9) and passes on the same
layout since.

2. Patch
========

The change of review rows DR-37 and DR-38 is ``eco/rtl.patch``, a change of
``pixel_input`` alone with no new register. ``scripts/eco_patch.py``
compared every root of the two synthesized netlists and found six changed
roots, all in ``pixel_input``: ``frame_offered``, ``pix_tready``,
``skid_gate_enable[0]`` and ``[1]``, ``unit_enable`` and ``wake_out``. It
built them from 14 nets of the routed netlist with 11 spare gates in three
clusters (c44 at the east half of the pixel input, c51 and c52 beside unit
gates) and one AND5 left dead. Five of the roots were rebuilt by rewiring one
input deeper in their existing logic, and ``frame_offered`` at its own D pin.

The table lists the spare cells that the patch used.

======================  ==================  ===========  ==========
Spare                   Master              x (um)       y (um)
======================  ==================  ===========  ==========
spare_c44_ao21_0        AO21x1              123.6        109.9
spare_c44_nand2_0       NAND2x1             125.5        110.2
spare_c44_nor2_0        NOR2x1              123.2        110.4
spare_c51_and2_0        AND2x2              126.5        115.3
spare_c51_ao21_0        AO21x1              125.3        115.8
spare_c51_inv_2         INVx1               125.3        115.6
spare_c51_nand2_0       NAND2x1             127.3        115.6
spare_c51_nor2_0        NOR2x1              124.9        115.8
spare_c52_ao21_0        AO21x1              137.1        108.0
spare_c52_inv_0         INVx1               137.2        107.5
spare_c52_nor2_0        NOR2x1              136.7        108.0
======================  ==================  ===========  ==========

The dead cell ``u_pixel_input._2384_`` (AND5x1) has its output disconnected
and its five inputs on the nearest spare tie-low net. The patch touches 33
nets, 11 of them new, in 62 commands. The patched base was proved equal to
the new synthesized netlist before routing (``make eco-patch-check``,
``EQUIVALENT (exit 0)``).

3. Layout
=========

The ECO stage reads the base's routed database, applies the patch, removes
the wires of the 33 patched nets and routes them again. The router changed
no other net's wire, and reported no violation. The frozen check of the
ECO's sign-off configuration gave the following figures.

=================  =====
Figure             Value
=================  =====
cells_added        0
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      33
=================  =====

The GDS of the ECO differs from the base's on twelve layers, M2 to M7 and
V1 to V6, and on none of the base layers (``make eco-masks``)::

   PASS masks: 43 layers compared, 12 differ, all metal or via (20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0)

4. Timing
=========

The table gives the sign-off command's worst slacks of the ECO against the
base's (runs 25 and 26).

===========================  ========  ========
Check                        Base      ECO
===========================  ========  ========
Setup, SS, func (ps)         +22.4     +2.0
Hold, FF, func and shift     +8.8      +8.8
===========================  ========  ========

Only setup at SS moved. The new worst path runs from ``pix_tvalid``, whose
input budget takes 270 ps of the period, through an input buffer, the spare
NOR2 of c44, the spare AO21 and AND2 of c51 and the base's AND5x1 (now with
the patch on its input A, 120 ps into a 10.5 fF load) to ``wake_out``. The
path met the period, so no mend was made. A spare buffer at the AND5's
output would take most of its 120 ps, and was not tried.
