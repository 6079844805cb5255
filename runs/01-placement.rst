Run 01: first full-size placement
=================================

The whole design (commit a31553e) went through synthesis, the floorplan, the power grid, the scan
swap, chain stitching and timing-driven placement with ``make place``. The floorplan script sized
the core from the scan-swapped cell area and placed the eleven macros and all pins by query, as
doc/plan.rst describes.

.. image:: img/01-placement.png
   :width: 45%

============================== ============================================
Figure                         Value
============================== ============================================
Synthesized cells              46,648 (10,602 registers), 37,300 planned
Cell area after the scan swap  7,498 um²
Macro area                     11,440 um²
Core                           166.21 x 217.35 um
Die                            170.53 x 221.67 um (1.300 high for 1 wide)
Middle, each strip             89.88 um, 38.17 um
Utilization after placement    53.50%
Placed instances               55,725 (about 6,600 of them taps and end caps)
SLVT share of instances        5.0%
Setup WNS and TNS at SS        −6.6 ps, −12.3 ps (ideal clocks, no repair)
============================== ============================================

The three units above plan are the receive lanes (8,554 cells against 5,600, mostly the 528
storage flops of each FIFO with their hold multiplexers), the smoother (9,438 against 5,000: the
three filters' 504 state bits, the update temporaries and the 25 x 33 multiplier's pipeline) and
the register file (4,640 against 2,500: configuration staging and the status snapshot). The total
placed count is near the requirements' estimate of 50,000, so the coefficient width stays at the
planned 12 bits.

The two worst paths started at the rotate-enable setting of the register file and ran through the
rotator's coefficient select into its product registers::

  Startpoint: u_regs.u_commit.cfg_rotate_enable[3]$_SDFFE_PP1P_
  Endpoint: g_rotator[3].u_rotator.product_qs[26]$_DFF_P_
  ...
   99.00  742.45 v g_rotator[3].u_rotator._3976_/SN (FAx1_ASAP7_75t_R)
  slack -6.6 ps

The rotator now registers the selected coefficient pair one cycle ahead of the block start
(commit adce686), which takes the select off the product path. The block schedule loads
coefficients and switches the enable more than 50 cycles before a block's first bin.

Not judged in this run: clock trees, hold, routing, parasitics and the fast corner. The place
stage does no timing repair beyond ``repair_design``.
