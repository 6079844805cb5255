RTL freeze
==========

The RTL is frozen at commit 88b5bc3, the last commit that changed ``rtl/``. From here on a change
to the function is made as an ECO on the frozen design, with its patch in ``eco/`` and a
configuration of its own, so that ``make`` still rebuilds the frozen database.

At freeze the whole sign-off of run 08 gave these figures for the RTL and its outline:

=============================== ====================== ==========================
Figure                          Limit                  At freeze (run 08)
=============================== ====================== ==========================
Lines and branches covered      90%                    98.7%, 98.1%
Mutants caught, all and control 26 of 30, 14 of 20     29 of 30, 18 of 20
Cycles per block                512                    512
Latency                         288 cycles             262 (from the lane pins)
Synthesized cells               100,000                46,906
die_area_um2                                           37,896 (170.748 x 221.940 um)
core_area_um2                                          36,218 (166.428 x 217.620 um)
=============================== ====================== ==========================

The die follows from the 53% starting utilization: the scan-swapped cell area, the taps and the
macro area over 0.53 give the core, and the die adds a 2.16 um margin on each side. Coverage and
the mutants run in CI from this commit on.

The mutant figures are those of the cases of commit 8728cfe, which spread the correlator shift over
every value and skip one measurement by the magnitude floor alone; the RTL did not change for them.
