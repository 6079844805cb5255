Surviving mutants
=================

The whole sign-off run of the frozen RTL caught 29 of the 30 mutants drawn over all modules and
18 of the 20 drawn in control logic. Both bars were met (26 and 14), but three mutants survived.
The draw was left as it is (no ``--seed``, no change to ``signoff/*.toml``) and the RTL was not
touched. Two survivors are now caught by new checks in the testbench, and the third changes no
output and cannot be caught.

Survivors
---------

The report of the whole run listed them as follows:

::

  survivor 31 (all): rtl/pnt_smoother_filter.sv:202: u_smoother.u_filter.skipping stuck at 0 in '!skipping', in the logic of u_smoother.u_filter.u_divider.start
  survivor 93 (control): rtl/pnt_align.sv:92: '|(lane_avail & ~(4'b1 << k))' inverted in 'state == LOCKED && !lane_avail[k] && |(lane_avail & ~(4'b1 << k))', in the logic of u_align.starving
  survivor 99 (control): rtl/pnt_smoother.sv:235: bit 4 of 'output_left - 10'd1' stuck at 1 in 'output_left <= output_left - 10'd1;', in the logic of u_smoother.output_left (Yosys's $mux, pin B, bit 4 of 10)

=== ===================== ============================ ============================= ========================================= ========
No. Module                Line                         Change                        Answer                                    After
=== ===================== ============================ ============================= ========================================= ========
31  pnt_smoother_filter   rtl/pnt_smoother_filter.sv   ``divider_start = !skipping`` equivalent, see below                     survives
                          202                          with ``skipping`` stuck at 0
93  pnt_align             rtl/pnt_align.sv 92          the "another lane has data"   ``test=errors``: 40-cycle pause on all    caught
                                                       term of ``starving`` inverted four lanes before bin 100; every whole
                                                       (lane 2's copy)               case: ERRORS 0 and locked once idle
99  pnt_smoother          rtl/pnt_smoother.sv 235      bit 4 of ``output_left - 1``  ``test=lane_reset``: a commit while       caught
                                                       stuck at 1                    unlocked with no output must land within
                                                                                     80 cycles
=== ===================== ============================ ============================= ========================================= ========

Mutant 93 makes lane 2 count as starved when every lane is empty, and no longer when another lane
has data. The bench only ever starved lane 1, and it never left all four lanes empty for 12 cycles
while locked. The specification makes a lane error only of a lane that stays empty while another
has data, so we now pause all four lanes before the same bin for 40 cycles in ``test=errors``
and expect lock kept, ERRORS at 0 and the output in order. Every run that checks a whole case now
also reads ERRORS as 0 and STATUS as locked once the traffic has ended. The mutant drops lock
there with the starved bit of lane 2 (``ERRORS once the lanes are idle: register 034 reads
00004000``). The pause is put into the lane queues before the same bin of one block. Idle cycles
sent at the same time on every lane would leave the lanes that lead by a cycle one bin ahead,
which is true starvation of the others. That version failed on the RTL with ERRORS 0000a000.

Mutant 99 stops ``output_left`` from reaching 0 after the first output, so ``output_idle`` stays
low until the next core reset, and a commit made while unlocked waits for lock. The specification
has such a commit in force within 2 ``apb_clk`` cycles once no block is being output or due, and
``COMMIT`` reading 0 within 8. ``test=lane_reset`` now holds lane 1 in reset, waits three blocks
for the output to stop, commits, and expects ``COMMIT`` at 0 within 80 core cycles. No run had
committed while unlocked after an output before. The mutant fails with ``commit while unlocked
with no output: register 008 did not reach 00000000 under mask 00000001 in 80 cycles``.

Mutant 31 is equivalent to the design. With it, the divider also starts at step 18 in an update
whose measurement is skipped (``skipping`` is 1, registered at step 1 on line 427). In such an
update the quotient reaches only the three gains (lines 251, 255 and 259) and the values that feed
them (``measurement_variance`` on line 440 and the total variance, shift and normal after it), and
lines 454, 457 and 460 set all three gains to zero when ``skipping`` is 1, so the corrections add
zero in the design and in the mutant alike. A measured update loads every divider register again
at step 1 (line 207; ``pnt_smoother_divider.sv`` lines 33-34 and 42-46) before it reads the
quotient at step 14, and again at step 18 before it reads it from step 31. The filter's only
outputs are ``lag_phase`` and ``theta`` (lines 18 and 19), so no output of ``pnt`` differs in any
cycle. The sign-off's proof did not settle it within its time, which is why it is listed as a
survivor.

What was run
------------

=================================== ============== =============== ==================================
Run                                 All modules    Control logic   Folder
=================================== ============== =============== ==================================
Whole sign-off, before (15:40 run)  29 of 30       18 of 20        build/signoff/pnt (kept as
                                                                   build/verif/before)
``--only mutants``, new tests       29 of 30       20 of 20        build/verif/mutants-1
``--only mutants`` at commit        29 of 30       20 of 20        build/verif/mutants-2
bb308b2
=================================== ============== =============== ==================================

Each ``--only`` run was ``signoff run signoff/pnt.toml --only mutants -j 4 --out FOLDER``. The
draw was the same 50 mutants each time, and the sign-off's proof set aside the same four as
equivalent (12, 28, 101 and 107). Mutant 93 was caught first by ``test=saturate`` and mutant 99
by ``test=lane_reset``. Before the sign-off runs we also built the bench on the sign-off's mutated
netlist and ran mutants 31, 93 and 99 on ``test=workload``, ``offsets``, ``lane_reset`` and
``errors``: 93 failed in workload, offsets and errors, 99 in lane_reset, and 31 in none.

The whole bench still passes: ``signoff run signoff/pnt.toml --only design,bench -j 4 --out
build/verif/bench`` gave PASS for both (19 of 19 bench items, 512 cycles per block, latency 262
from the lane pins), and the eleven runs took 3.0 s of simulation together, against the 40 s
allowed. The workload, offsets, lane_reset and errors runs also passed on the final netlist,
built as the sign-off builds it, from a random start. The other gate-level runs and the coverage
check were not repeated.

Release 1.1
-----------

The clock gating of release 1.1 changed the RTL, so the sign-off drew a new set of mutants. In the
whole sign-off runs of release 1.1 (run 15, plain and release bars) the testbench caught 30 of 30
mutants over all modules and 18 of 20 in control logic, against bars of 85% and 70%. Thirteen were
set aside by the sign-off's rule (idle RAM pins, unused reads, word order or scan mode) and
redrawn. Two control mutants survived, both in code that the gating left as it was:

=========== ======================================= ==========================================
Mutant      Change                                  Why the locked testbench misses it
=========== ======================================= ==========================================
108         ``rtl/pnt_smoother.sv:164``, the term   A crossover with no bin in its sums has a
            ``xc_count[k] == '0`` of                zero correlation, which the magnitude
            ``skip_measure`` stuck at 0             floor skips anyway; a strong correlation
                                                    behind a count of 0 never reaches the
                                                    smoother from the lanes
111         ``rtl/pnt_align.sv:92``, the term       No testbench run leaves one lane empty for
            ``state == LOCKED && !lane_avail[k]``   12 cycles while the others have data and
            of ``starving`` stuck at 0              none overflows
=========== ======================================= ==========================================

The testbench is locked, so the better tests went into the unit benches, which drive the units
directly. ``tests/unit/smoother`` gained the case ``zero_count`` (strong correlations behind a bin
count of 0, which must be skipped) and a check in every run that a count of 0 is flagged skipped;
``tests/unit/lanes`` gained the run ``starve`` (one lane paused for 9 and for 30 forwarded edges
while the others run: lock must hold through the short pause and drop in exactly the 13th empty
cycle of the long one). ``make mutant MUTANT=108`` in the smoother folder and ``make mutant
MUTANT=111`` in the lanes folder apply each mutation to a copy of the RTL and pass only if the new
case then fails, in both simulators; both do. The sign-off's check still counts the two as
survivors, since it runs the locked testbench alone.
