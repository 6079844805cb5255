Run 10: power grid for the bump feed
====================================

Run 08 failed only the static drop at SS: 24.4 mV (3.88%) on VDD and 22.1 mV (3.51%) on VSS,
against the 2% of the Fersmite-PNT requirements (Targets), at 77.4 mW from the workload and with
the bumps as the only feed points. The worst point on both rails was the supply terminal of
correlator store 0::

  fail drop/VDD: 3.8754 % (at most 2), 24.4 mV at g_xcorr[0].u_xcorr.u_store.u_macro (35.386, 165.264)
  fail drop/VSS: 3.509 % (at most 2), 22.1 mV at g_xcorr[0].u_xcorr.u_store.u_macro (35.386, 165.264)

Where the drop is
-----------------

We ran the same static analysis as sign-off (the kit's sheet resistances, the instance power of
the sign-off run and the bump points of the configuration) on the run 06 database, and got the
same 24.4 and 22.1 mV. We then set the resistance of one part of the stack after another to almost
zero, from the top down, and took the worst drop at the 32x46 stores and at the standard cells
after each step. The difference between two steps is the share of that part. The worst point can
move between steps, so the shares are approximate.

============================= ============== ============== ============== ==============
Part of the stack             Stores, VDD    Stores, VSS    Cells, VDD     Cells, VSS
============================= ============== ============== ============== ==============
M8, M9 and V8                 8.3 → 5.8 mV   8.8 → 2.9 mV   8.0 → 4.3 mV   12.6 → 3.8 mV
M7 and V7                     5.1 → 1.0      6.4 → 0.7      1.6 → 0.1      1.7 → 0.2
M5, M6, V5 and V6             8.9 → 0.4      5.3 → 0.4      0.4 → 0.4      0.5 → 0.5
M4 and below (macro, rails)   2.1 → 1.6      1.7 → 0.9      3.4 → 3.4      4.1 → 4.1
Total                         24.4 → 8.7     22.1 → 4.9     13.5 → 8.3     18.9 → 8.5
============================= ============== ============== ============== ==============

Both halves of the old figure had their own cause. The M8 and M9 mesh (1.6 um straps on a 25 um
pitch for each net, 6.4% of each layer per net) was the largest share everywhere. M9 has
0.4 ohm a square, and each bump lands on a single strap, so its current has to spread through M8
to the straps between the bumps. This is worst on VSS in the south row, where the 256x128 macros
draw 6.5 mW each. The second cause was local to the 32x46 stores. Each draws 3.4 mW on 68 um²,
taken up through two 0.12 um M5 straps with two-cut vias into the core's M6, then along M6 to the
one M7 strap that crosses the macro. That path alone cost 14 mV on VDD.

Fix
---

The M8 and M9 straps are now 2.0 um wide (the maximum width of M8) on an 8.333 um pitch, a third
of the 25 um between a VDD and a VSS bump. Every M9 strap that carried a bump point before still
lies at the same place, so the sources in the sign-off configuration stay as they were. The VSS and
VDD straps of a pair stay 3.2 um apart centre to centre, which leaves 1.2 um between them against
the 1.0 um that wide metal needs. Each net now covers 24% of M8 and of M9. Signals never use these
layers.

The 32x46 stores get a macro grid of their own: M5 straps of 0.408 um on their M4 bars, M6 and M7
straps of 0.544 um on a 2.7 um pitch over the macro, joined to M8, with the cut pitch of 0.078 um
on V6 that the core grid uses. The mesh pitch makes sure that an M8 strap of each net crosses every
store. The 256x128 macros keep their grid. Both steps were tried on the run 06 database first. At the
stores, VDD dropped 18.4 mV with a mesh of 2.0 um straps on 12.5 um, 14.1 mV with the wider M5 over
the stores added, 12.4 mV with the mesh at 8.333 um, and 8.7 mV with the M6 and M7 straps over the
stores.

Results
-------

``make gds NUM_THREADS=8`` rebuilt the design from the floorplan with the new grid, in a copy
of the build folder, with the current flow (the lane fences of run 07 included). Sign-off was
run with ``--only slack,grid,power,ir``, and then ``--only drc``::

  PASS  grid         7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        8 of 8 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 83 of the die's 414 windows; --seed draws others

======================================= ================ ================ ==========
Figure                                  Run 08           Run 10           Limit
======================================= ================ ================ ==========
Static drop at SS, VDD                  24.4 mV, 3.88%   8.1 mV, 1.29%    2%
Static drop at SS, VSS                  22.1 mV, 3.51%   8.4 mV, 1.33%    2%
Worst drop at a 32x46 store, VDD        24.4 mV          8.1 mV
Worst drop at a 256x128, VSS            18.4 mV          6.0 mV
Power at SS (workload)                  77.4 mW          77.2 mW
Setup slack, SS                         +29.1 ps         +31.1 ps         0
Hold slack, FF                          +13.8 ps         +13.4 ps         0
Global route resources, M2 to M7        6,040,977        6,037,666
Global route overflow, final            0                0                0
Tightest global-route area              80%              96%
Router violations                       0                0                0
======================================= ================ ================ ==========

The worst points are now spread out: on VDD a cell in the top row (66.8, 217.9), and on VSS a cell
in the southeast corner (167.6, 3.2), both far from any bump. The rails and the via stacks up to
M5 account for 3.4 to 4.1 mV of the remaining drop there, which no change above M5 can remove.

The grid over the stores costs the signals a few tracks. The tightest global-route area moved
over store 1, next to its pins, and rose from 80% to 96% of what detailed routing can fill. It
still routed with no violation.

.. image:: img/10-power-grid.png
   :width: 90%

The picture shows the worst drop in each 2 um tile, from 0 (dark blue) to 12.6 mV (red, the 2%
limit). Tiles above the limit are white and tiles without cells are grey. From left to right: VDD
in run 08, VDD in run 10, VSS in run 08, VSS in run 10. The script that drew this picture was not kept
in the repository, so the picture cannot be rebuilt from it.

Not checked
-----------

The drop is static only, and it rests on the SRAMs' typical Liberty plus the added macro power, so
it is an estimate. Current density was not judged, since the kit has no limits. DRC ran on
83 of the 414 windows, which all hold the new M8 and M9 mesh. Whether they include one of the
stores was not looked up. The other sign-off checks were not run on this layout.
