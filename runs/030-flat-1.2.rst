030 Flat timing of release 1.2 on sign-off's parasitics
=======================================================

Until release 1.2 the flat check timed both levels on the router's own SPEF, one extraction for all
corners, with the top's constraints, which leave out the partition's 10% SRAM derate. The check now reads
what sign-off wrote for both levels of a build: each level's final netlist, the parasitics of each corner
(the partition's once for every instance, with its instance path), the top's constraints as sign-off
resolved them for the mode and corner, and sign-off's copies of the sequential libraries. It adds the
partition's SRAM derates from its clocks file and times each mode and corner in OpenSTA, in a session of its
own. It fails on a missing file, a loaded net without parasitics, an unread report line or any negative
slack. It was run on the sign-off folder of run 026 (commit 3a36a9b), which was only read.

First reading and its cause
---------------------------

The first version read the top's constraint files themselves and ran in the router's timer. It failed hold
at TT and FF in every mode, all on top input ports:

::

   flat func tt setup 156.0 ps hold -10.2 ps    scen_valid -> u_scen/scen_ready
   flat func ff setup 223.7 ps hold -8.6 ps     scen_data[120] -> u_scen/port_data_q[120]

The top's port delays count from the register nearest the mean clock arrival (``at_mean_arrival``). In a
flat session that mean is taken over the partitions' registers too, and a partition register was picked,
whose early clock arrives 24.8 ps earlier at SS and 13.3 ps earlier at FF than the top register that the
top's own sign-off picks. Input hold loses exactly that. The budgets of the top count from its own mean
arrival (*Clocking and boundary timing*), so the check now reads the top's constraints as sign-off resolved
them, and the same paths then match the top's sign-off to 0.2 ps.

The router's timer also read some endpoints up to 40 ps shorter than OpenSTA on the same inputs, on cells
whose arcs depend on the state of other inputs (AO332x1: 35.1 ps against 55.4 ps), so the check moved to
OpenSTA. Read alone, the partition then reproduced sign-off's own partition table within 0.004 ps on every
endpoint (func FF and SS, mbist FF, scan_shift FF).

Results
-------

The final version ran in ``func`` at SS, TT and FF; ``mbist`` and ``scan_shift`` were timed only by the first
version (same figures as ``func`` in hold), because a session takes about 12.5 minutes and 8 GB.

.. list-table::
   :header-rows: 1

   * - func
     - Setup
     - Hold
     - Top's own sign-off, setup / hold
   * - SS
     - +13.6 ps (``epoch``)
     - +24.8 ps (``scen_valid``)
     - +13.592 / +24.786 ps
   * - TT
     - +140.2 ps (``epoch``)
     - +8.6 ps (``scen_valid``)
     - +140.221 / +8.601 ps
   * - FF
     - +211.8 ps (``epoch``)
     - +4.7 ps (``scen_data[120]``)
     - +211.805 / +4.749 ps

Worst hold by crossing, in ps at SS / TT / FF: inside a partition +41.7 / +28.6 / +18.8, inside the top
+59.8 / +35.2 / +19.6, partition to top +123.5 / +69.0 / +40.1, top to partition +181.4 / +110.6 / +72.0.
The old check's figures for the same build (+25.7 ps setup at SS, +5.4 ps hold at FF, run 026) are
replaced by these.

Partition alone against flat
----------------------------

Flat minus alone for ``u_part0`` in ``func``: every endpoint inside the partition (scan links, SRAM inputs,
clock-gate enables, flop to flop) within 0.05 ps at FF and SS. At the partition's pins hold is never shorter
flat than alone, by at least +1.8 ps at FF and +8.5 ps at SS, and the eight copies pooled give the same
least values. This is the alone-to-flat difference that the hold margins of release 1.3 take as zero.
Paths from a partition into the top read 0.2 to 2.0 ps less hold flat at FF than the top's sign-off gives
them through the partition's timing view.

Parasitics and faults
---------------------

1,656 drivers have no parasitics, 207 in each partition and none at the top: 193 ``CON`` and 8 ``SN``
outputs of full adders, whose pins have no net or whose nets have no load, and 6 SRAM clock delay buffers
left driving nothing by the SRAM clock step of 1.2. A driver is excused only when its pin has no net or its
net no other pin, and each is listed. ``make check-flat-fault`` failed for the reason given on each bad
input: the top's SS SPEF missing, the SS resolved constraints missing, 40 nets cut from the partition's SPEF
(320 loaded drivers without parasitics) and the clock at half its period (setup -482.4 ps).

Not checked: the final version in ``mbist`` and ``scan_shift`` on these layouts.
