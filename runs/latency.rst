Latency at the FIFO read side
=============================

The Fersmite-PNT requirements (Targets, Latency) count the latency of block n from the cycle in
which the last bin of block n+1 leaves its band's FIFO to the first corrected bin of block n at
the east pins, and want it at most 288 cycles and equal on all four bands. The specification
(Block schedule and latency) plans 256 cycles. The testbench's ``FIGURE latency_cycles`` counts
from the lane pins instead, so it also holds the capture and the FIFO crossing and bounds the
requirement's figure from above. That figure is unchanged, and the goal ``bench_latency_cycles``
still reads it.

How it is measured
------------------

``tb/pnt_tb_fifo_probe.sv`` is bound into every ``pnt_rx_lane``. At each core_clk edge with
``rd_en`` and ``rd_avail`` (a word leaves the FIFO, never in flush) it counts bins from the sob
bit of the word, and for bin 511 it records the core cycle and the data word per band and block.
The workload run of ``pnt_tb`` then checks each record against the case input (so the bin and
block count are right) and prints, for every output block and band, the pin time, the FIFO read
time, the ``out_sob`` time and both latencies:

::

  LATENCY block 0 band 0 pin_end 2462 fifo_read 2468 east_sob 2724 from_pins 262 from_fifo 256
  LATENCY block 0 band 1 pin_end 2464 fifo_read 2468 east_sob 2724 from_pins 260 from_fifo 256

followed by one line per band and a checkable summary:

::

  LATENCY_FIFO band 0 min 256 max 256 blocks 19 agree
  ...
  LATENCY_FIFO check PASS: 4 bands, 19 blocks, 256 cycles, limit 288
  FIGURE latency_fifo_cycles 256

The run fails (BENCH FAIL) when any band or block differs from the first figure, when the
figure is over 288, when a record is missing or holds the wrong word, or when ``+fifo_probe`` is
given and fewer than four probes are present.

The probe reaches inside the design, which the sign-off's design check does not allow in the
bench that design.json names (it failed with ``bench/inside: 1 places where the bench reaches
inside the design: tb/pnt_tb_fifo_probe.sv:55 bind pnt_rx_lane`` when we tried it there). The
probe file is therefore compiled only by ``tests/unit/latency/Makefile``, on the RTL, and design.json
is unchanged. The sign-off's bench runs, on the RTL and on the netlists, build without it and print
``LATENCY_FIFO not measured: this build has no FIFO probe``. A flattened netlist has no lane
instance to bind into in any case.

What was run
------------

``make -C tests/unit/latency`` builds ``pnt_tb`` in Verilator with the sign-off bench's options,
runs ``+test=workload +fifo_probe``, writes the report with ``scripts/latency_report.py`` into
``build/latency/unit/latency_report.txt``, repeats the run in the four-state simulator (whose
LATENCY rows must equal Verilator's, and did) and runs the fault case below. It ends in UNIT PASS,
and CI runs it with the other Makefiles under ``tests/unit``. The report of this run is committed
as ``runs/latency_report.txt``.

The check was seen to fail once on a bad input. ``+fifo_probe_skew=2`` records band 2's FIFO
reads a cycle late, and the run failed as it should:

::

  BENCH FAIL: workload: cycle 15032: latency from the FIFO read is 255 cycles for block 16 on band 2, 256 before
  LATENCY_FIFO band 2 min 255 max 255 blocks 19 differ
  LATENCY_FIFO check FAIL: 4 bands, 19 blocks, 256 cycles, limit 288
  BENCH FAIL: workload: 19 failures

The Makefile's ``fault`` target repeats this on every run, and the plusarg is in no run of
design.json. A build without the probe run with ``+fifo_probe`` also failed, so a probe that
fails to bind cannot pass unseen. The sign-off's bench on the RTL (``signoff run signoff/pnt.toml
--only design,bench -j 4 --out build/verif/bench``) passed with the probe code in the testbench,
and the workload on the final netlist, built as the sign-off builds it, passed and printed the
not-measured line.

Results
-------

Workload case, blocks 0 to 18 out (19 blocks), lane offsets 0, 2, 1 and 2 cycles at the pins:

================= ======== ======== ======== ======== =======
Reference         Band 0   Band 1   Band 2   Band 3   Limit
================= ======== ======== ======== ======== =======
Lane pins         262      260-261  261-262  260      288
FIFO read side    256      256      256      256      288
================= ======== ======== ======== ======== =======

Counted from the FIFO read side the latency is 256 cycles on every band and every block, as the
specification plans, and 32 cycles under the limit. From the lane pins it is 260 to 262 cycles,
because the lanes arrive 0 to 2 cycles apart and the capture and FIFO crossing take 4 to 6
cycles. The largest, 262, is ``latency_cycles``.

Not covered: the probe is in none of the sign-off's runs (RTL bench, mutants, netlists), so
those print and check the pin figure only, and ``FIGURE latency_fifo_cycles`` comes from
``tests/unit/latency`` alone. The hand-off target still takes the latency from the sign-off's
``bench_latency_cycles``, the pin figure.
