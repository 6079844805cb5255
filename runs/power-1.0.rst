Power of release 1.0 by unit and class
======================================

The release 1.0 layout of ``pnt`` (commit be134ee, run 12) draws 77.2 mW at SS in the sustained
workload, as its sign-off run reports: 62.1 mW in the SRAMs and 15.0 mW in the standard cells.
Release 1.1 is to take out power that the function does not need, so we split the standard-cell
part by unit and by class, measured how often every register bank and SRAM actually does
something in the workload, and ranked the banks by what a clock gate would save.

Everything here comes from ``make power_report`` and ``make power_report_spoiled``
(``scripts/power_report.tcl``, ``scripts/power_report.py`` and ``scripts/power_loads.py``, commit
0b3cbb8), run on the release database and its sign-off run::

  make power_report power_report_spoiled POWER_DB=/var/cache/release-build/pnt/final/pnt.odb \
    POWER_SIGNOFF=/var/cache/release-build/signoff/pnt POWER_RTL_COMMIT=be134ee \
    POWER_OUT=build/power-dev/release

The DEF beside that database has the hash that the sign-off run lists for its layout, and the RTL
and testbench of be134ee have the hashes it lists for its own, which the report checks before it
prints anything. The same run on the DEF (``POWER_DB=.../final/pnt.def``) gave the same figure for
every instance.

How it is computed
------------------

The router reads the database with the slow Liberty of every Vt, the two SRAM views as the sign-off
reads them (its copies turn the read arc into a combinational arc from clk), the sign-off run's SS
SPEF, the port drivers and loads of the func constraints and the pin rates of the sign-off's
workload activity. Every connected pin of the layout, 220,684 of them, has a rate there, and a pin
without one fails the script. Each instance gets its own power, and each goes to exactly one unit
by its name (``scripts/power_units.py``). The units are those of the specification, plus the three
cells that synthesis left at the top level and the layout's own cells: clock tree, port buffers,
repair buffers, hold buffers, taps and fill. A name that matches no rule, or two, fails the report.

=================== ==========================================================================
Class               How it is computed
=================== ==========================================================================
clock tree          internal and switching power of every buffer, inverter and clock gate on the
                    way from a clock port to the clock pins of the registers, gates and SRAMs,
                    found by walking back from those pins. The clock nets are charged here, the
                    clock pin loads of the registers included.
register clock pins internal power of each register with D, SI, SE and QN set quiet (their duty
                    kept), which is what the register draws from the clock edges alone
register data       the rest of each register's internal and switching power
combinational       internal and switching power of every other cell except the hold buffers
hold buffers        internal and switching power of the instances named ``hold`` and a number
leakage             leakage of every standard cell
=================== ==========================================================================

The sign-off has three groups (clock, sequential, combinational), each with its leakage. The clock
tree found by the walk is exactly its clock group (581 cells), its sequential group is our two
register classes, and its combinational group is ours with the hold buffers.

The register loads come from the testbench's workload case on the RTL. ``scripts/power_loads.py``
takes the register names of the layout's netlist, groups its 10,684 flops into 621 banks (an RTL
variable or one element of an array, such as ``g_lane[0].u_lane.storage[3]``), follows each bank's
clock pins back to its clock port, and writes a probe that is bound into the testbench. At the
falling edge of a bank's own clock the probe compares the bank's flopped bits with their values a
cycle earlier, and counts a load when any of them changed. A load of the same value cannot be
seen, so the fraction is a lower bound of the enable rate. The count runs over 17 whole block
periods (8,704 core cycles), from the first output block to the eighteenth, which is after reset
and the first block and while all four lanes and the east output stream without a gap. The
forwarded clock banks count their own clock's cycles (8,703 or 8,704), and the APB banks 1,024 APB
cycles. The same probe samples ``ce_in`` and ``we_in`` of every SRAM.

Standard cells by unit and class
--------------------------------

Figures in mW.

============== ======= ====== ======== ======== ====== ====== ======= ======
Unit           Cells   Clock  Reg clk  Reg data Comb   Hold   Leakage Total
============== ======= ====== ======== ======== ====== ====== ======= ======
lanes          8,540   0.000  2.280    0.213    0.335  0.000  0.018   2.846
aligner        729     0.000  0.193    0.081    0.153  0.000  0.004   0.431
correlators    9,289   0.008  0.262    0.069    0.132  0.000  0.073   0.544
CORDIC         1,734   0.000  0.145    0.008    0.050  0.000  0.019   0.221
smoother       9,413   0.000  1.597    0.020    0.070  0.000  0.091   1.778
block buffers  4,578   0.020  0.503    0.391    0.337  0.000  0.014   1.264
rotators       6,761   0.000  0.600    0.221    1.183  0.000  0.076   2.080
output         516     0.000  0.192    0.105    0.083  0.000  0.001   0.381
registers      4,643   0.000  0.667    0.004    0.003  0.000  0.008   0.683
reset          382     0.000  0.075    0.001    0.001  0.000  0.001   0.078
top level      3       0.000  0.000    0.000    0.000  0.000  0.000   0.000
clock tree     532     3.875  0.000    0.000    0.000  0.000  0.101   3.975
port buffers   371     0.000  0.000    0.000    0.148  0.000  0.002   0.150
repair buffers 2,469   0.000  0.000    0.000    0.449  0.000  0.041   0.490
hold buffers   2,594   0.000  0.000    0.000    0.000  0.099  0.003   0.102
taps           6,895   0.000  0.000    0.000    0.000  0.000  0.000   0.000
fill           519,140 0.000  0.000    0.000    0.000  0.000  0.000   0.000
All            578,578 3.903  6.514    1.113    2.943  0.099  0.453   15.025
============== ======= ====== ======== ======== ====== ====== ======= ======

The clock gates (49) sit in the units that hold them, which is why the buffers and correlators have
a little clock tree power. By class, the register clock pins take 43.4% of the standard-cell
power, the clock tree 26.0%, combinational logic 19.6%, register data 7.4%, leakage 3.0% and the
hold buffers 0.7%. So 69% of it is the clock reaching the registers, and only 1.1 mW of the
7.6 mW that the registers draw depends on their data. The lanes come first because their 2,112
FIFO storage flops are clocked every cycle, and the smoother's 1,643 flops cost 1.6 mW at their
clock pins while their data moves 0.02 mW.

Note that the sign-off's activity covers its whole workload run (14.2 us, including the bring-up
before the first block and the idle end after the last), so data and combinational power are an
average over that run, which is lower than in steady streaming. Clock-pin and clock-tree power do
not depend on the data and are the same either way.

Agreement with the sign-off
---------------------------

================================== ======= ======== ========
Figure of report.json              Here    Sign-off Off by
================================== ======= ======== ========
clock_power_mw                     4.0042  4.0043   -0.003%
sequential_power_mw                7.6738  7.6740   -0.002%
combinational_power_mw             3.3467  3.3466   +0.001%
clock + sequential + combinational 15.0246 15.0249  -0.002%
macro_power_mw                     62.1360 62.1360  -0.000%
leakage_power_mw                   1.8709  1.8709   +0.000%
power_mw                           77.1606 77.1609  -0.000%
================================== ======= ======== ========

The report fails when any of these is more than 1% off, or when any input, figure or section is
missing. We read the same libraries, SPEF and activity as the sign-off, so the only difference
left is the timer, the router's against the sign-off's, which moved no instance by more than 5 nW
and no group by more than 0.003%. An error that matters for the ranking moves a group by far more
than 1%, which is 0.15 mW of standard-cell power: the rotators' rates scaled by 1.25 moved
combinational power by 8.8%, and a lost unit, another corner or missing parasitics would move it
further. The split inside a group (register clock pins against data, hold buffers against other
logic) has no sign-off figure and is not checked.

The check was seen to fail on a spoiled input, and ``make power_report_spoiled`` repeats both runs.
With every pin rate of the rotators scaled by 1.25 in a copy of the activity
(``POWER_SPOIL=activity``) and with the combinational figure of a copy of report.json raised by 3%
(``POWER_SPOIL=total``) it printed::

  power_report FAIL sequential_power_mw 7.879 mW against 7.674 mW (+2.67%); combinational_power_mw 3.642 mW against 3.347 mW (+8.84%); clock + sequential + combinational 15.526 mW against 15.025 mW (+3.33%) (tolerance 1%)
  power_report FAIL combinational_power_mw 3.347 mW against 3.447 mW (-2.91%) (tolerance 1%)
  power_report_spoiled PASS both spoiled runs failed on their figure

SRAMs
-----

The kit's Liberty of both macros (``fakeram_256x128`` and ``fakeram_32x46``, typical views only)
charges 1.345 pJ for every edge at clk, rising and falling, whatever ``ce_in`` and ``we_in`` are. It
charges 0.013 pJ for an edge at ``ce_in``, ``we_in`` or any address or write data pin, nothing at
the read data, and 128.9 uW of leakage. At 1.0625 GHz the clock pin alone gives 2.859 mW, so the
Liberty power of a macro follows its clock pin and almost nothing else. The sign-off adds the power
that the specification states for the power grid (3.5 mW per 256x128, 0.4 mW per 32x46), which is
fixed. Both parts rest on typical-only views and are estimates.

================ ===== ======= ===== ======= ======= ====== ====== ====== ====== ======
Macro            Count Clk pin Pins  Leakage Liberty Stated ce_in  we_in  Read   Needed
================ ===== ======= ===== ======= ======= ====== ====== ====== ====== ======
fakeram_256x128  8     2.859   0.011 0.129   2.998   3.5    0.2500 0.1250 0.1250 0.2500
fakeram_32x46    3     2.859   0.001 0.129   2.988   0.4    0.1250 0.0625 0.0625 0.1250
================ ===== ======= ===== ======= ======= ====== ====== ====== ====== ======

Power in mW per macro (the largest of its kind), and the share of core cycles with ``ce_in`` high,
with a write and with a read, the same on every macro of a kind. The SRAMs take 32.9 mW by Liberty
and 29.2 mW as stated, 62.1 mW in all.

The needed rate follows from the function. A band's block is 512 bins of 32 bits, four to a
128-bit word, so 128 words that are written once and read once, over the two macros of the band:
64 writes and 64 reads per macro in every 512-cycle block, a quarter of the cycles. A correlator
writes the 32 upper crossover bins of a block and reads them back once, 64 accesses in 512 cycles,
an eighth. Every macro is enabled at exactly that rate, so no access can be taken out. What the
Liberty charges is the clock that runs in the other 75% and 87.5% of the cycles.

Register loads
--------------

=============== ===== ====== ====== ===== ======= ======
Unit            Banks Flops  Gated  Load  Clk pin Saving
=============== ===== ====== ====== ===== ======= ======
lanes           124   2,444  0      0.172 2.280   2.653
aligner         19    204    0      0.745 0.193   0.071
correlators     174   1,680  1,488  0.063 0.262   0.259
CORDIC          14    151    0      0.114 0.145   0.175
smoother        56    1,643  0      0.033 1.597   2.116
block buffers   104   2,296  2,084  0.329 0.503   0.190
rotators        33    642    0      0.664 0.600   0.281
output          6     206    0      0.971 0.192   0.008
registers       72    1,342  0      0.012 0.667   0.911
reset           19    76     0      0.000 0.075   0.104
=============== ===== ====== ====== ===== ======= ======

Load is the flop-weighted mean of the banks' load fractions. Gated counts the flops already behind
a clock gate of the RTL. Clock pin is the register clock-pin power in mW. Saving, in mW, is
(clock-pin power + share of the leaf clock driver) x (1 - load), summed over the banks without a
gate: what gating every one of them at its load rate would at most save. The share of the leaf
driver is the dynamic power of the cell that drives a register's clock pin, split over the sinks
of its net by pin capacitance (2.61 mW of the 3.90 mW clock tree).

The four-state simulator ran the same probe and gave the same count for 620 of the 632 banks and
SRAMs. The other 12 are the block buffers' ``hold_pending``, ``sram_address_even`` and
``sram_address_odd``. Reset ends one core cycle later in that simulator, so the buffers' four-cycle
access frame sits a cycle later against the incoming words. Their loads change (2,176 against
4,352 for ``hold_pending``), but not their rank.

Banks to gate
-------------

399 banks (5,983 flops) have no clock gate and load in fewer than half of the cycles of a block.
Together they could save at most 6.77 mW. Taken by RTL variable over every instance and array
word, these are the first 32, which hold 5.0 mW of it:

============================================== ============= ===== ===== ====== ======== ======
Variable                                       Unit          Banks Flops Load   Clk+leaf Saving
============================================== ============= ===== ===== ====== ======== ======
``g_lane[*].u_lane.storage[*]``                lanes         64    2,112 0.0625 2.765    2.592
``g_xcorr[*].u_xcorr.u_store.read_data``       correlators   3     138   0.0625 0.193    0.181
``u_smoother.u_filter.u_multiplier.partial``   smoother      1     136   0.0645 0.187    0.175
``u_smoother.u_filter.p01``                    smoother      1     96    0.0117 0.128    0.126
``u_smoother.u_filter.p11``                    smoother      1     96    0.0117 0.127    0.126
``u_smoother.u_filter.p00``                    smoother      1     96    0.0117 0.126    0.125
``u_regs.u_status.snap_theta``                 registers     1     72    0.0020 0.095    0.095
``u_regs.u_status.snap_phase``                 registers     1     72    0.0020 0.095    0.095
``u_smoother.u_filter.phase_step``             smoother      1     72    0.0059 0.095    0.094
``u_smoother.u_filter.theta``                  smoother      1     72    0.0059 0.094    0.094
``u_smoother.u_filter.phase``                  smoother      1     72    0.0117 0.093    0.092
``u_smoother.u_filter.lag_phase``              smoother      1     72    0.0117 0.093    0.092
``u_regs.u_status.snap_mag``                   registers     1     60    0.0020 0.077    0.077
``u_smoother.st_mag``                          smoother      1     60    0.0059 0.077    0.076
``u_smoother.u_filter.u_multiplier.product``   smoother      1     58    0.0645 0.080    0.075
``u_regs.u_status.snap_pb``                    registers     1     48    0.0020 0.065    0.065
``u_regs.u_status.snap_pa``                    registers     1     48    0.0020 0.064    0.064
``u_regs.u_status.snap_angle``                 registers     1     48    0.0020 0.063    0.063
``u_smoother.st_angle``                        smoother      1     48    0.0059 0.063    0.062
``u_reset.g_lane[*].u_sequencer.count``        reset         4     44    0.0000 0.061    0.061
``u_smoother.u_filter.u_multiplier.low_sum``   smoother      1     44    0.0645 0.061    0.057
``u_smoother.u_filter.u_multiplier.high_sum``  smoother      1     40    0.0492 0.055    0.052
``u_smoother.u_filter.lag_sum``                smoother      1     36    0.0059 0.048    0.048
``u_smoother.u_filter.variance_sum``           smoother      1     36    0.0059 0.048    0.048
``u_smoother.u_filter.cross_sum``              smoother      1     36    0.0059 0.048    0.048
``g_rotator[*].u_rotator.live_sin``            rotators      3     36    0.0018 0.047    0.047
``g_rotator[*].u_rotator.next_sin``            rotators      3     36    0.0018 0.047    0.047
``g_rotator[*].u_rotator.shadow_sin``          rotators      3     36    0.0018 0.047    0.047
``g_rotator[*].u_rotator.next_cos``            rotators      3     36    0.0018 0.047    0.047
``g_rotator[*].u_rotator.shadow_cos``          rotators      3     36    0.0018 0.047    0.047
``g_rotator[*].u_rotator.live_cos``            rotators      3     36    0.0018 0.047    0.047
``u_smoother.u_filter.u_multiplier.b_reg``     smoother      1     33    0.0469 0.047    0.045
============================================== ============= ===== ===== ====== ======== ======

Clk+leaf is the clock-pin power with the share of the leaf driver, in mW. The other 179 variables
(287 banks, 2,022 flops) add 1.76 mW, and the report's ``banks.tsv`` ranks all 621 banks. One
gate per FIFO word of the four lanes (2.59 mW) is worth more than gating every register of the
smoother (2.12 mW), and those two with the status snapshot registers of the register file
(0.54 mW) come to 5.2 mW, a third of the standard-cell power.

What was not covered
--------------------

- The savings are upper bounds. They leave out the power of the new gates (the layout's 49 gates
  draw 0.58 uW each on average) and of any enable logic, and they count only the leaf driver of the
  clock tree, not the buffers above it, which keep running unless a whole subtree is gated.
- Loads count whole cycles of the workload case only. The other cases, scan shift and the APB side
  under heavy traffic were not measured.
- Data and combinational power are averaged over the whole workload run, not the steady window of
  the loads (above).
- The SRAM figures rest on typical-only views and on the stated power, and are estimates.
- Only SS was computed. CI does not run these targets, because they need a sign-off run.
