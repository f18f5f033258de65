029 Hold correlation of the router's extraction with sign-off, release 1.2
==========================================================================

The router's hold repair times each level on its own extraction (``6_final.spef``), and sign-off times the
same layout on parasitics it extracts afresh. ``make endpoint-slack`` timed every setup and hold endpoint of
both final layouts of run 026 (commit 3a36a9b) in OpenROAD on the router's parasitics, for the three modes
at SS, TT and FF, and ``make correlation`` compared each table with sign-off's table of run 026, endpoint by
endpoint. A difference is sign-off's slack minus the router's, so a negative hold difference is margin that
the repair believed it had and sign-off does not grant. The distributions of every level, mode, corner,
check and endpoint class are in ``runs/correlation-1.2.csv``.

The same session given sign-off's own parasitics instead reproduced sign-off's table exactly (every setup
and hold slack of the partition at FF and SS and of the top at FF, to the last digit written). Every
difference below therefore comes from the two extractions alone, not from the timer, the views or the
constraints.

Coverage
--------

In ``func`` and ``mbist`` every endpoint is in both tables (53,793 rows in the partition, 15,361 at the top),
and the two modes give equal figures. In ``scan_shift`` the session finds only 12,067 and 4,231 endpoints
against sign-off's 53,793 and 15,999: under that mode's case analysis (``scan_en`` and ``test_mode`` at 1)
the kit's SEQ Liberty disables the CLK to GCLK arcs of all 244 ICGs of the partition (``report_disabled_edges``),
so the registers behind a gate lose their clock. Sign-off, which reads its own copy of that Liberty, times
them all. The ``scan_shift`` rows of the CSV therefore cover 5,967 and 2,050 hold endpoints, and their tails (to
-238 ps) come from worst paths that start elsewhere in the two tables (column ``other_startpoint``), not from
the parasitics. The router's own ``scan_shift`` timing uses the same Liberty and is expected to miss the
same endpoints. Note that the shift paths themselves (``SI`` pins) are also timed in ``func``, where both
tables are complete.

Hold in func mode
-----------------

Median and 1st percentile of the difference in ps, with the most negative in parentheses.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Partition FF
     - Partition SS
     - Top FF
     - Top SS
   * - scan link
     - -0.5 / -1.7 (-4.2)
     - -1.0 / -3.7 (-9.2)
     - -0.6 / -11.4 (-22.5)
     - -1.4 / -19.0 (-36.2)
   * - macro input (partition pin at the top)
     - -2.5 / -5.2 (-6.9)
     - -5.5 / -13.2 (-17.1)
     - 0.0 / -11.1 (-20.6)
     - -2.2 / -21.9 (-38.7)
   * - clock-gate enable
     - -1.7 / -3.5 (-4.1)
     - -3.9 / -7.4 (-8.0)
     - -1.3 / -11.4 (-11.5)
     - -3.3 / -21.6 (-22.8)
   * - port
     - -0.4 / -4.2 (-4.8)
     - -1.3 / -8.1 (-9.5)
     - -6.5 / -16.0 (-18.1)
     - -8.5 / -22.8 (-42.3)
   * - flop to flop
     - -1.0 / -2.9 (-5.0)
     - -2.1 / -6.2 (-11.3)
     - -0.7 / -19.8 (-30.0)
     - -2.1 / -35.1 (-52.9)
   * - every endpoint
     - -0.7 / -3.5 (-6.9)
     - -1.5 / -7.8 (-17.1)
     - -0.6 / -16.5 (-30.0)
     - -1.7 / -29.9 (-52.9)

Sign-off grants less hold slack than the router's extraction in every class, and more setup slack (median
+0.9 ps at FF and +2.3 ps at SS in the partition). The partition's worst hold slack at FF is 20.0 ps in the
router's view and 18.8 ps in sign-off's. At the top the router's worst, 18.9 ps at ``u_scen/port_data_q[120]`` from
``scen_data[120]``, is sign-off's 4.7 ps, and all 15 top endpoints under 20 ps in the router's view lose
13 to 14.5 ps. The positive tail (up to +9.7 ps in the partition and +35 ps at the top) is smaller than the
negative one everywhere.

Causes
------

The largest partition differences are all at ``u_state_l2/u_ram`` (``we_in`` and ``wd_in``, -17.1 ps at
SS). Its read registers move the other way (``rd_q[139]`` from ``rd_out``: +6.7 ps hold, -7.5 ps setup),
so the macro's clock arrives later in sign-off. Path by path at SS, sign-off reads 4.29 fF on the net from
the gate ``u_state_l2/u_ram_gate.u_icg`` to its BUFx12f where the router reads 3.90 fF, which adds 2.7 ps to
the gate and 1.5 ps to the buffer, while the data wires into the macro carry 1 to 9% less capacitance and
the last two stages alone arrive 9.6 ps sooner:

.. code-block:: text

                                                  router    sign-off (ps, SS)
   u_state_l2/_1310_/Y (INVx1)                   60.94     55.98
   u_state_l2/rebuffer2378/Y (INVx1)             90.29     85.65
   u_state_l2/u_ram_gate.u_icg/GCLK (ICGx1)      51.52     54.26
   u_state_l2/sram_clock4407/Y (BUFx12f)         51.76     53.27

At the top, two effects add up. The long data wires of the scenario spine (``u_scen/g_spine`` to
``g_drop``) carry 10 to 25% less capacitance in sign-off's extraction (13.36 against 10.58 fF behind
``load_slew19185``), so the data arrives sooner. The clock trunk (``clk_trunk_3`` to ``clk_pair``, BUFx16f
on long wires) is 5 to 17 ps slower a stage in sign-off, with 6 to 15% more capacitance, and the branches
after the common point differ, so the skew between launch and capture moves. Together they give -30.0 ps at
FF on ``u_scen/g_drop[1].data_q[101]``. The same trunk delay moves the port budgets: the mean clock arrival
that the input and output delays count from is 83 ps later with sign-off's parasitics (the session picks
``u_align4/g_band[0].out_iq_q[18]`` instead of ``u_align7/g_band[0].hold_iq_q[20]`` as the nearest
register), while the clock of ``u_scen/port_data_q[120]`` is 97 ps later, which is the 14 ps lost on every
``scen_data`` path.

The session leaves 207 drivers of the partition unannotated with the router's parasitics (193 full-adder
``CON`` outputs, 8 ``SN`` and 6 ``Y``; the one examined drives nothing) and 249 with sign-off's, whose table
it still reproduced exactly.

Buffers by endpoint class
-------------------------

``make check-buffers`` counts the buffer and delay cells on data nets (BUFx* and HBx*, whose Liberty
function is their input) in each final netlist against its synthesized one, leaving out the clock network
traced from ``clk`` and ``ring_clk``. Run 026 added 13,326 in the partition (1,057.4 um2, 88 to 13,414)
and 22,766 at the top (1,873.1 um2, 0 to 22,766). With sign-off's hold tables of the three modes at FF
(``BUFFERS_ENDPOINTS_PART`` and ``_TOP``), each new data buffer was sorted by the hold endpoints that it
reaches through combinational cells:

.. list-table::
   :header-rows: 1

   * - Class reached
     - Partition, only this class
     - Partition, among others
     - Top, only this class
     - Top, among others
   * - scan link
     - 9,665
     - 9,836
     - 2,897
     - 3,450
   * - macro input or partition pin
     - 1,907
     - 1,989
     - 709
     - 934
   * - clock-gate enable
     - 0
     - 49
     - 21
     - 85
   * - port
     - 804
     - 817
     - 10,760
     - 10,809
   * - flop to flop
     - 574
     - 832
     - 7,072
     - 7,416
   * - several classes
     - 259
     -
     - 644
     -
   * - no timed endpoint
     - 205
     - 205
     - 663
     - 748

Three quarters of the partition's new buffers (9,665 of 13,414) lie on scan links alone, and 1,907 more
in front of the SRAMs. At the top most buffers lie on port paths, and 6,872 of those are timed only in
``scan_shift``, on paths that start at the partitions' outputs. The buffers with no timed endpoint drive the
``SE`` pins of registers and clock gates (at the top also the partitions' ``scan_en``, ``test_mode`` and
``upd_data`` pins), which no mode times for hold.

Not checked
-----------

The partition-alone against flat comparison (``make correlation-flat``) waits for the flat timing's
endpoint tables and was run only on the small cases in ``tests/cases/correlation``. Path-level causes were
read for the four endpoints above only. The ``scan_shift`` endpoints behind clock gates were not compared.
