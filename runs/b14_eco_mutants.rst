B14: the late change's function on the mended RTL
==================================================

The late change's patches apply with ``--fuzz=0`` to the mended RTL of 7c26195 (``make eco-rtl``).
``signoff run signoff/dsb_eco.toml --only lock,design,bench,coverage,mutants -j 3`` then ran on the patched copy, at commit 1173ccc:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        16 of 16 items passed, 418 s
   PASS  coverage     3 of 3 items passed, 432 s
   PASS  mutants      2 of 2 items passed, 866 s

Lines are covered to 99.530% and branches to 98.746%. The mutants are 28 of 30 and 20 of 20 in control logic, with two survivors:

::

   survivor 6 (all): build/eco/rtl/dsb_bcast.sv:115: bit 3 of 'count_less + COUNT_WIDTH'(released_valid)' stuck at 1, in the logic of u_bcast.slot_sent
   survivor 17 (all): build/eco/rtl/dsb_buf_write.sv:169: '!rst_n_sync' inverted in 'write_request[c] || !rst_n_sync', in the logic of u_buf_write.g_source[7].source_enable

Survivor 6 is the one that run B6 describes. The mended RTL changed the draw, so survivor 17 is new.

Survivor 17
-----------

The mutant inverts the reset term of the clock gate enable of cluster 7's beat registers in the write stage (``beat_data``, ``beat_enables``, ``line_clear``, ``beat_error``).
After reset those registers then load in every cycle instead of only with a write request, and during reset they load only with a request.
They are read only through ``pair_source``, the registered winner of the write arbitration, and a win needs the request in the cycle before, in which both versions load the same beat.
``pair_source``, ``pair_due`` and ``mask_due`` are single stages without a stall, so a beat register is never read at a later edge, and the values that the original loads during reset are never read either.
No input sequence at the ports was found that tells the two apart, so no bench run was added.

Two checks outside the repository support that reading. Neither is a project check, and neither replaces the sign-off command's verdict, which counts the mutant as a survivor.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``dsb_buf_write`` and the mutated copy side by side in Verilator, random inputs with random resets and ``scan_en``, every output compared each cycle, 5 runs of 1,000,000 cycles
     - no difference; the enables differed in about 615,000 cycles of each run, and a beat register was never read while the two copies held different values. A copy with the request term removed differed 27,646 times in 20,000 cycles
   * - the same in Icarus with four-state values, 2 runs of 20,000 cycles, one from an unknown start
     - no difference
   * - SymbiYosys miter of the two copies with the clock gates written as clock enables (``enable || scan_en``), arbitrary start states, three reset edges assumed, every output asserted equal afterwards
     - proved by ``abc pdr`` in 1,460 s; plain k-induction at depth 8 failed on an unreachable start state, and passed with invariants on the internal state at depth 4. A miter with the request term removed failed at step 5

The proof holds for the module with its gates modelled as enables, not for the latch model of the gate. A scan unload of cluster 7's beat registers would differ at the netlist, which the bench does not exercise at RTL.
The survivor is left listed.
