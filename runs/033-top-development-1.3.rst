033 Top of release 1.3: development after run 032
=================================================

Run 032's top failed ``slack`` (``epoch`` hold) and ``electrical`` (``ring_rst_n``). This run took the
run 032 build (the same partition, signed off there) into a development build and changed only the top's
flow, judging each step at the clock tree stage and after the port ECO. Port slacks are those of the port
measure, which extracts with OpenROAD and times one corner a session as sign-off does; it reproduced
sign-off's port slack exactly in release 1.2. The figures come from commit ca484fc's flow, and from the
steps before it as noted.

Clock groups
------------

The top's tree is balanced on global routes at SS: each group of sinks (one leaf net, one clock gate's
registers, a partition pin with its insertion delay) gets delay buffers until it meets the latest. The
latest group before the balance sets the top's clock phase.

.. list-table::
   :header-rows: 1

   * - Step
     - Latest group before the balance
     - Groups after the balance
   * - run 026 (release 1.2)
     - ``u_scen/g_drop[4]`` gate, 1,207.9 ps
     - 1,086.3 to 1,207.9 ps
   * - run 032
     - ``u_scen/g_spine[1]`` gate, 1,326.2 ps
     - 1,295.3 to 1,340.8 ps
   * - spine stages in regions
     - tap 1's register tree, 1,440.2 ps
     - 1,407.0 to 1,451.4 ps
   * - and tap nets split by side
     - ``u_part3/clk`` with its insertion delay, 1,217.8 ps
     - 1,191.6 to 1,240.2 ps

- Spine regions. In run 032 one east spine register stood at x = 1,214 um, 490 um from the other 127: it
  ended a scan chain whose neighbours sit above partition 6 (the chains are stitched on a first placement,
  before the timing-driven one). Its gated tree was built to reach it. Each spine stage (gate, valid and
  128 data registers) is now held in a region where release 1.2 had placed it: x = 645 to 705 um and 795
  to 855 um of the north channel. On the routed layout the stages span 645.5 to 704.1 um and 795.4 to
  854.1 um.
- The regions alone moved the problem. Tap 1's register head drives 181 registers in the north channel and
  46 in the south channel, 168 um apart across the partition; the tree builder built it 11 buffers deep,
  with 490 ps of latency and 1,714 um of wire (run 032, with 243 sinks in the same two places: 5 deep,
  205 ps, 711 um). A tap net whose sinks lie in more than one of the north channel, the south channel and
  the west block is now split with a BUFx8 at the middle of each group, and each part with more than 16
  sinks gets a tree of its own: 5 nets were split, and the tree builder took 51 nets.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Step
     - ``epoch`` setup SS / hold FF
     - Scenario ports, least setup SS / hold FF
   * - run 032, sign-off
     - +7.5 / -4.7 ps
     - (passed)
   * - spine regions and split trees, port ECO of 1.2
     - +10.1 / +7.8 ps
     - +12.8 / +23.3 ps, 21 ports under +15 ps
   * - port ECO with an 18 ps setup goal, two passes
     - +10.5 / +6.8 ps
     - +18.5 / +19.1 ps

Before the port ECO, 34 scenario ports had 10.8 to 14.8 ps of setup at SS with 20 ps or more of hold at FF,
which the ECO of 1.2 left alone, since it changed only ports short of hold. The ports it left as they were
lost 0.7 to 2.8 ps of setup (median 2.1) when the changed nets were routed again, and ``epoch`` lost 4.6 ps
of the 15.1 ps that its chosen step had measured. The ECO now also changes paths under 18 ps of setup,
takes the step with the largest least margin, and runs twice, the second pass on the first one's routed
result; the second pass changed ``epoch`` nowhere (no step was better) and one more scenario port.

``epoch``'s window against release 1.2 (OpenROAD extraction of each final layout, func):

::

                                        run 026     this run
   setup at SS                          +13.6       +10.5 ps
   hold at FF                            +6.9        +6.8 ps
   epoch register clock minus the reference register's launch clock
     at SS (setup)                     -146.3      -161.5 ps
     at FF (hold)                      +112.4      +104.3 ps
   hold buffers on the path             HB3, HB3, HB2, HB2, HB2    HB4, HB4, HB3, HB3

The ``epoch`` register's clock comes 15 ps earlier against the reference register at SS than in 1.2, so
the window is about 3 ps narrower, and a step of the port ECO moves about 16 ps of setup at SS and 7 ps
of hold at FF, so the step that keeps hold above zero leaves setup at +10.5 ps, 3.1 ps short of the +13.6 ps
goal. Hold is +1.9 ps over its goal of +4.7 ps.

Port buffers
------------

Placement's setup repair had taken ``ring_rst_n``'s port buffer out in run 032. The placement now looks at
the input ports again after its setup repair; in this run ``buffer_ports`` had buffered ``ring_rst_n``
(input19), the second look added nothing, and the final layout has no input port without a buffer.

Sign-off of this development layout
-----------------------------------

The installed sign-off ran on this development build with ``--only lock, design, size, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, goals`` (``-j 6``), beside the clean run of the same commit. It
passed lock, size, structure, design, crossings, lvs, power, parasitics, corners, electrical, slack and
placement (antenna: the kit has no rules); the machine then ran out of memory with the clean run's sessions
beside it, and the kernel stopped this run before its remaining checks had printed. In func its reports read ``epoch`` at
+10.5 ps setup at SS and +6.8 ps hold at FF, the figures of the port measure. The clean run (run 034)
built the same layouts: its partition and top DEF files are byte for byte those of this build.
