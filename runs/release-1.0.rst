Release 1.0
===========

Release 1.0 is one ``make signoff`` from a clean clone of commit 1a88acf
with an empty build folder: both levels from synthesis to GDS, the whole
``signoff`` run of each, and the project's own scripts. Two preview builds
of the top on release build 4's partition, top-6 and top-7, decided the
changes that went into it.

Command path
------------

Release build 4 missed setup by 0.352 ns on ``u_apb_bridge/taken`` through
the register file's command decode and ``u_sequencer`` into
``u_lane3/ctl_readout``, because a command in the idle state suppressed the
start pulses. A sync pulse now wins over a command on the same edge, and the
command is refused (review row R18). Top-6 took that change::

    5.952  u_sequencer/frame_q$_DFF_PN0_/Q (sdfrtp_2)
    8.816  u_sequencer/_0935_/Y (nand2_8)              decode done
   12.515  u_lane3/ctl_readout                         2.2 mm later
   -2.450  library setup time (partition view)
   -0.085  slack (VIOLATED)

The APB decode had left the path, but the sequencer sits above ``u_lane0``
and ``u_lane1``, 0.7 mm from the sync pin register at the die's north
centre, and 2.2 mm from the far lane's pin. Flat timing read -0.465 ns on the
same path into ``u_lane3/u_rebase/full_zone[6]``, with the partition's clock
0.49 ns ahead of the top's registers. Each lane now takes its pulses from its
own ``lane_start`` beside it (review row R19): copies of the two sync pin
registers, of the idle and rebase flags, loaded from the sequencer's next
state, and of the readout restart. No cycle is added, and the bench passes
all twelve runs on the change.

Hold behind new clock leaves
----------------------------

The repair round moves the far loads of a slow clock leaf behind a new feed
and leaf buffer, a stage more than before, whose routed wire the estimate
undercounts. Release build 4 missed hold by 0.137 ns at tt on two such scan
inputs in ``u_bin_collar1``. Data pins of moved registers with less than
0.25 ns of estimated hold slack now get a ``dlygate4sd3_1`` beside the pin
where setup has 1.5 ns to spare. Top-6 added 16 and met hold at every corner
and mode (+0.042 ns).

Antennas
--------

A third antenna round follows the repair route. On top-6 the antenna nets
went from 117 after the first detailed route to 28 after the repair route,
then 6, 1 and 0 after the three rounds, and sign-off found none.

Flat timing fault case
----------------------

The fault target of ``make flat-timing`` missed its fault on release build 4
because the port budgets are referred to the register nearest the mean clock
arrival, which lay in lane 2. The late lane clock moved that reference, and
``ts2_ready`` kept its slack (+2.228 ns). The case now refers the budgets to
the nearest register outside lane 2 first, and the fault run fails when
another lane's ready slack moves. On release build 4 the case then takes
``ts2_ready`` to -0.388 ns, and the target passes.

Top-6 sign-off
--------------

``signoff run signoff/hist_top.toml -j 5`` on top-6 (21 minutes), on release
build 4's partition without that partition's own run in the same folder:

- setup -0.085 ns on the path above, 1 of 3,689 endpoints; hold met;
- 13 pins over the 1.5 ns slew limit, all on ``lane_rebase_busy[1]``, which
  the partition drives over a route that turns north of the state memories,
  with 12 antenna diodes on it (1.574 ns);
- antenna, DRC, equivalence, structure, crossings, IR drop, clocks,
  gate-level bench, coverage and mutants passed;
- ``levels`` and LVS inside the partition failed because the partition had
  no run of its own in that folder, as expected of a preview.
