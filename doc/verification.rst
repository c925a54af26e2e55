Whydah-XCQ verification
=======================

The engine is verified at its pins by one testbench, ``xcq_engine_tb``, which
holds the design once as ``dut`` and drives it from a host module
(``tb/xcq_bench_host.sv``). The host runs both clocks, both resets, the input
stream with optional random gaps, ``out_ready`` with optional random or held
back-pressure, and an AHB-Lite master. Its traffic and expected outputs come
from the reference model, which ``model/make_cases.py`` runs to write each case
into ``tests/cases/<case>/``, and the bench compares every output beat with the
model's bit for bit, NaN signs and all. It also checks the stream rules (an
offered beat stays until it moves, nothing moves in a reset), the bus rules
(two-cycle ERROR, OKAY and ready with no transfer), and ends a run that makes
no progress for 60,000 ``clk`` cycles.

Runs
----

A run passes when it prints ``BENCH PASS`` as its last line. The ten runs of
``design.json`` are listed below. ``make -f tb/bench.mk bench`` runs them in the
open simulator, where all ten take about 10 s together (13 s inside sign-off),
well under the 40 s that sign-off allows, and ``make -f tb/bench.mk
bench-lanes`` runs them again at 2, 3 and 4 lanes against the same cases.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Run
     - Case
     - What it exercises
   * - ``workload``
     - workload
     - One N = 32 block of 96 points, and the figure of 1152 cycles a point
   * - ``small``
     - small
     - Blocks of N = 1 to 5 and 11 to 13, one batch each, with the latency of each block. A repeated end marker after the last block closes an empty block while the previous readout is still pending.
   * - ``mixed`` (seeds 1 and 2)
     - mixed
     - Random input gaps and random ``out_ready``, junk headers, unread words, a primitive count of 7, a shell count of 63, and a shell past the 32nd function, so the shell table rewinds. Two H2 blocks with weights of +inf and -inf and a coordinate of +inf send infinite and NaN updates to the scatter unit, and the second ends with elements of -inf.
   * - ``boundary``
     - boundary
     - Two N = 32 blocks back to back with ``out_ready`` low for 1,000 cycles in the first readout, the second block's shells ahead of its density and its end marker repeated. A third block loads 9 new shells (N = 15) on the same density while the second block's last points are still on the lanes.
   * - ``threshold``
     - threshold
     - Points beyond every shell, ρ just below, at and just above a threshold that the case sets, and t of infinity and NaN
   * - ``reset_compute``
     - reset_before, reset_after
     - ``rst_n`` in mid-traffic with bus accesses during the reset, then a fresh block from the first cycle after it
   * - ``reset_bus``
     - mixed
     - ``hresetn`` during table writes and compute-register accesses, with traffic running
   * - ``ahb``
     - ahb
     - Table load and read-back, word writes, back-to-back transfers, every ERROR case, table accesses with points in flight, and ``STATUS`` during a held readout
   * - ``reset_pulse``
     - tb_selftest/end_only
     - Short ``rst_n`` pulses while a transfer waits on the compute half, then two blocks of zeros

Coverage and mutants
--------------------

Sign-off's coverage check gives 96.7% of the RTL's lines and 96.9% of its
branches. Most of what is left is in the generated ``invpow43`` table, whose
entries for some ranges of ρ no case reaches, and in the kernel's handling of
a NaN, negative or infinite ρ, which no case produces. A shell packet with a
count of 0 and a sum that overflows in the scatter unit's adder are not reached
either.

Sign-off's mutant check, with its default draw, catches 28 of the 30 mutants
over all modules and 18 of the 20 in control logic (two more were proved
equivalent and one was set aside as a RAM pin change). The faults below are
caught by the cases named, which were extended for them.

.. list-table::
   :header-rows: 1
   :widths: 8 46 18 28

   * - Mutant
     - Fault
     - Run
     - What shows it
   * - 0
     - Bank 0 adder gives +inf for every infinite sum
     - ``mixed``, ``reset_bus``
     - V' elements of -inf
   * - 8
     - Marker entry 3 loses a repeat
     - ``small``
     - The empty block's readout never comes
   * - 90
     - The shell table never rewinds
     - ``mixed``, ``reset_bus``
     - The radial unit waits for the table forever
   * - 112
     - Marker entry 1 loses a repeat
     - ``boundary``
     - One readout too few, so the block numbers slip

Survivors
---------

The four mutants below survive, and we found no legal traffic that shows them
within the bench's time. Each was also simulated by hand in a scratch copy of
the RTL, on every run, with the same outcome.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Fault
     - Why no run shows it
   * - 5
     - ``rtl/xcq_density_stream.sv:66``, bit 14 of the stream's point counter read inverted
     - The counter then reads 16,384 too high in every other cycle, which only delays the start of a point's density reads by a cycle, and the issue logic waits for each element anyway. Only from 16,384 points after a reset does the wrong reading fall behind the Cartesian unit and let the stream read for a point that is not there. The fastest points we measured (no functions) take 106 cycles each, so that takes about 1.7 million cycles, some 50 s in the open simulator on its own.
   * - 9
     - ``rtl/xcq_egress.sv:66``, ``energy_ready`` ignores a running readout
     - An energy word never becomes valid during a readout. A readout starts only once every V item before its end marker has issued, and the kernel finishes each point before its χ items, so those energy words have left or wait ahead of the readout. During the readout the first point after the marker holds the walk with its V items, so only that point and the next reach the kernel, and neither ends a batch, because an end marker always follows whole batches of 16. Blocks of zero-function points behind a held readout, and sixteen repeated end markers, were tried without effect.
   * - 102
     - ``rtl/xcq_sequencer.sv:93``, function-count entry 2 written at every Cartesian pulse
     - Entry 2 then holds N of the newest point. The entry of point p is read when its slot starts and when the density stream starts its reads, both before the basis ring releases point p - 2, and the Cartesian unit can only start point p + 14 after that release. N changes only at a batch boundary, so the first later point with another N is at least 14 points ahead for p ≡ 0, 1 or 2 (mod 16), and these entries always hold the right N when they are read. The same fault on entries 3 and 15 fails the ``boundary`` run.
   * - 107
     - ``rtl/xcq_radial.sv:267``, a point in progress also taken as an empty table
     - This differs only while the radial unit has a point in progress and the table holds no shell. A point is in progress only after a shell decision, which a table of no shells never makes, and the ingress loads a new table only once the Cartesian unit has finished every accepted point, when no point is in progress.
