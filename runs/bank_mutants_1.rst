Bank mutants 6, 27 and 103
==========================

A result SRAM row holds four 16-bit lanes of {static, source kind, source
index}, so bits 15:12 of every lane are spare. They are written as 0 and read
back only into the row that the next write of the set carries. Two bits of
this path were mutants that no test can catch, and ``tests/bank_spare_bits.ys``
proves that neither can change an output of ``fdb_bank``.

You run it from the repository root with ``make bank-spare-bits``, which
takes about 95 s and 1.2 GB and ends with ``bank_spare_bits: PASS``. A failed
``select -assert`` stops it with an error. ``make bank-spare-bits-selftest``
starts the first cone at a lane bit that ``rsp_src`` reads, and must see the
proof fail there.

What is proved
--------------

The script flattens ``fdb_bank`` (``WAYS`` = 8), maps the ten SRAMs through
the project's ``fakeram_256x64`` model to one flop per bit, models the clock
gate cell as a latch and an AND gate (``icg_model.sv``), and maps every cell
to single-bit gates with every net split into bits. It then takes the
transitive fanout of each start net through gates, latches and flops, and
checks that it holds no bit of an output port (``rsp_``, ``evt_``, ``crd_``
and ``scan_out``).

.. list-table::
   :header-rows: 1

   * - Start net
     - Bit
     - Fanout
   * - ``s6_row[29]``
     - row 0, lane 1, bit 13
     - 3,176 objects, no output
   * - ``s6_row[93]``
     - row 1, lane 1, bit 13
     - 3,176 objects, no output
   * - ``u_write_queue.row1_data_part[190]``
     - entry 2, row 1, lane 3, bit 14
     - 3,172 objects, no output
   * - ``u_decision.found_lane[0]`` (control)
     - a lane bit that is read
     - ``rsp_src[0]``

Because no output depends on the net at all, any value forced onto it, a
stuck-at mutant included, leaves every output the same in every cycle. The
result is unbounded and holds from any start state, not only from reset or
from zeros. The indices are those of the flattened packed arrays as Yosys
reads them, so ``s6_row[29]`` is ``s6_row[0][29]`` and ``row1_data_part[190]``
is ``row1_data_part[2][62]``. The stage-6 row is two 64-bit flops in Yosys, so
bit 29 of either (``s6_row[29]`` or ``s6_row[93]``) is checked.

The control run checks the method on a lane bit that ``rsp_src`` reads. The
script also checks that each start net is connected to its driving cell, so
that its fanout is not taken from an alias that no cell reads.

Limits
------

The proof rests on the SRAM model keeping each data bit in its own column.
The kit's model, which ORs the write data into the row, does so too.
The mutants check of ``signoff`` cuts the SRAM instances out, so its own proof
sees the SRAM write data as outputs and still counts both mutants as
survivors. Other spare bits are covered by the same argument but were not run.

Mutant 103
----------

Mutant 103 holds ``|aged`` at 1 in the decision, so that an age step that
invalidates nothing gives an AGED event with a count of 0. The top's counter
adds that count, and its command engine acts only on SW_READ, SW_ADD and
SW_DELETE events, so the top-level testbench cannot see it (by reading; no
proof at the top was made).

``tests/fdb_bank_events_tb.sv`` drives ``fdb_bank`` directly and is listed in
``signoff/fdb_bank.toml`` as an extra bench (``+test=events``). From the
Bank partition ports section of the interface document it checks that an age
step that invalidates nothing gives no event, AGED with counts of 1 and 2,
LEARN_NEW in ways 0 and 1, no event for a relearn from the same source, DA
lookup hits and misses, the answer's latency of 4 cycles, quiet outputs during
reset and the table sweep, and every credit back at the end. On the unchanged
RTL it ends BENCH PASS. With the mutant applied to a copy of the RTL it ends
BENCH FAIL (``age set 201 once more: evt_valid 1, expected 0``). The mutants
check then counts 103 as caught by that run, but an extra bench does not count
at a release, where 103 stays a survivor of the top-level testbench. The
score by the top-level testbench alone is unchanged at 93.3% of all modules
and 95.0% in control logic.
