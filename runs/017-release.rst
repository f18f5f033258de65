017 Release 1.0
===============

``make release`` judged commit dbd7e5a with sign-off's release bars, in a fresh clone placed beside the
locked limits so that the lock check compares them. The layouts are those of one ``make gds`` in that
clone. Its first launch, at commit 436dd65, built them from an empty folder; the two commits that followed
change only the testbenches, which no layout step reads, so the later launches rebuilt nothing and every
flow input is the same file as at run 015 (commit 4cc807b).

Two launches were stopped before this one. The first ran in a clone with no lock beside it, so its lock
check was not applicable, and it was stopped during the partition. The second, at commit 9b9feab, passed
the partition and was stopped during the top to take the top bench's new tests (commit dbd7e5a). Both
levels were then run again, partition first, so that one commit is judged.

.. code-block:: text

   signoff 1.6d
   SIGNOFF PASS fcb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs passed ``lock`` (2 of 2) and ``record`` (the main figures within 2% of ``runs/signoff.csv``).
The partition took 12 minutes and the top 67 (4,727 s for both). The layout figures equal those of
run 015:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 017
   * - partition setup at SS / hold at FF
     - +35.4 / +18.8 ps
     - +35.4 / +18.8 ps
   * - top setup at SS / hold at FF
     - +2.3 / +1.7 ps
     - +2.3 / +1.7 ps
   * - mean ``clk`` arrival at the top, SS / TT / FF
     - 1.288 / 0.994 / 0.813 ns
     - 1.288 / 0.994 / 0.813 ns
   * - static drop, partition / top VDD
     - 0.71% / 1.92%
     - 0.71% / 1.92%
   * - power at TT, partition / top
     - 40.41 / 327.5 mW
     - 40.41 / 327.5 mW
   * - top coverage, lines / branches
     - 99.6% / 99.3%
     - 99.6% / 99.3%

Mutants
-------

The benches gained three tests after run 015, each aimed at a survivor of that run: a combiner word of
the partition changed between u_bias reads and restored before the next block, MBIST started so that the
restart ending it follows a strobe of the old schedule, and a u_bias update timed into L1's drain slot at
the top. They catch ``u_comb_l1.seq_on`` held high (partition), a slice's running flag kept through MBIST
and a combiner that claims the u_bias port in its drain slot (top).

.. list-table::
   :header-rows: 1

   * - Level
     - Run 015, all / control
     - Run 017, all / control
   * - ``fcb_part``
     - 26 of 30 / 17 of 20
     - 26 of 30 / 19 of 20
   * - ``fcb_top``
     - 26 of 30 / 15 of 20
     - 27 of 30 / 16 of 20

Each survivor below was rebuilt by hand in a copy of the RTL and run on every bench run. None changes an
output that the specified inputs can reach in a bench run, for the reasons given.

.. list-table::
   :header-rows: 1

   * - Level and number
     - Change
     - Why no run sees it
   * - part 8
     - bit 1 of the L1 transform's negative saturation value stuck at 0
     - The partition delivers only the 14 bins next to the carrier, so no butterfly output falls below
       -32767 and the saturation branch is never taken.
   * - part 14
     - clock inverted at the L1 combiner's ``hist_high`` gate
     - The register loads at the falling edge of phase 14 with the same data, and nothing reads it in
       that phase. It differs only with ``test_mode`` high.
   * - part 20
     - u_bias chip enable held on while MBIST owns the macro
     - Extra reads with write enable low, in reset and in the cycle after ``bist_start``, whose data no
       compare takes.
   * - part 25
     - ``u_fir_l2.phase_q[1]`` inverted
     - The counter visits its values in another order but reaches the output phase in the same cycles,
       and only that one value is decoded.
   * - part 100
     - the L1 combiner's ``own`` also in the drain slot
     - The registers it loads there are reloaded in slot 0 of the next block before any read, and the
       port requests use ``own_next``, which is unchanged.
   * - top 4
     - clock inverted at one gate of the L2 transform's bank B
     - The entry loads half a cycle early with the same data, and no entry is read in the cycle it is
       written.
   * - top 10
     - ``deep_check_pipe`` without its reset
     - The reset of its input clears the pipe within 3 cycles, and ``rst_n`` is held at least 80 ns.
   * - top 19
     - ``symbol_q[5]`` of the L2 navigation buffer inverted
     - The inversion also feeds the register's hold path, so the bit toggles, and L2 reads it four edges
       after loading, when it holds the loaded value again.
   * - top 90
     - ``state_l2_valid`` without its reset
     - The stale state write is issued during the init pass, when the BIST collar owns the macro, and is
       dropped.
   * - top 92, 107
     - ``smp_q`` of an L1 generator and ``bin_q`` of an L2 combiner load every cycle
     - Their readers take them only in the valid cycle, when the value is the right one.
   * - top 95
     - ``base_q[2]`` of one L1 filter inverted
     - The delay-line base shifts by a constant, and the first pass after a restart clears every partial
       sum, so the output is the same.

Mutant 103 of the partition (the combiner's ``active`` without its reset term) survived run 015 and was
proved equivalent in this run. The proof has a time limit, so on a busier machine it may be listed as a
survivor again.

Own checks
----------

``make checks CHECK_STAGE=6_final check-flat`` ran on the same build at commit 9b9feab (16 minutes), whose
netlist benches and layouts are those of dbd7e5a, and passed:

.. code-block:: text

   SCAN SHIFT PASS: 58 chains, longest 223, 2949 bits compared              (partition)
   SCAN SHIFT PASS: 58 chains, longest 223, 28498 bits compared             (top with partitions)
   MBIST PASS: 5379 cycles
   targets: 0 missed
   flat func ss setup 9.6 ps hold 42.5 ps
   flat func ff setup 209.7 ps hold 3.6 ps
   flat scan_shift ff setup 708.2 ps hold 3.6 ps

Not covered
-----------

The benches compare the sample ports only in cycles where a valid is high, although *Top level* states
that the port registers keep the last released sample between strobes. In the top bench's ``updates``
run only partition 7 is compared with the reference model, the others with each other.
