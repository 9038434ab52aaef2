hist_lane clock and electrical rounds on extracted parasitics
==============================================================

The whole sign-off run of release build 1 failed the lane on two checks at
ss: six pins over the 1.5 ns slew limit with one over capacitance, and a port
register skew of 0.348 ns against 0.3. Both came from the stages after the
repair round, which judged nothing on extracted wires. The RTL and the
stages up to ``8_1_eco`` are unchanged, and ``8_1_eco`` came out identical
when rebuilt.

Slew and capacitance
--------------------

Every pin over a limit sat on one scan net. ``u_readout/fix_estimate_q[0][10]``
(``sdfxtp_1`` at x = 348 um) drives ``u_rebase/u_calc/run_sum[2][15]`` SCD,
two readout gates and the diodes ``ANTENNA_218`` and ``ANTENNA_219``, all
near x = 100 um. The net was within its limits after detailed routing. The
repair round then resized ``run_sum[2][15]`` and moved it 11 um further
away, so the net was routed again, and nothing extracted it afterwards::

  u_readout/fix_estimate_q[0][10]$_DFF_P_/Q  102.548996  119.929428  -17.380432 (VIOLATED)

The same net showed up in an extraction of ``8_1_eco`` taken with the
parasitics stage's own rules, so the miss exists before fill.

Port register skew
------------------

All 36 late port registers are FIFO entries behind their own clock gates:
33 in ``g_entry[11]`` (its four leaves) and 3 in ``g_entry[5]``. Their leaf
buffers are already ``clkbuf_16``, so the old rule, which made only leaf
buffers one size stronger, had nothing to change. The global-route estimate
put ``g_entry[11]`` 0.329 ns after the mean, against 0.348 ns extracted, so
the estimate was not the reason. The delay sits in the gate::

  clkbuf_leaf_7_clk/X (clkbuf_8)                                 15.238
  u_readout/u_fifo/g_entry[11].u_gate.u_cell/GCLK (sdlclkp_1)    0.441  15.679   slew 0.359
  clkbuf_0_u_readout/u_fifo/g_entry[11].u_gate.gated_clk/X       0.391  16.070

Swapping in the ``sdlclkp_4`` on the extracted parasitics moved
``g_entry[11]`` from 0.348 to 0.176 ns after the mean (``sdlclkp_2``: 0.234).

Change
------

The clock stage now runs as two rounds of one script. Each round reads the
parasitics extracted from the database before it, with the same extraction
script, rules and cut resistances as the final parasitics. A round then:

- upsizes, for each port register more than 0.25 ns after the mean at ss,
  the nearest cell on its clock path that has a stronger size (leaf buffers
  and clock gates),
- runs ``repair_design`` with 10% slew and capacitance margins, and hold
  repair with a 0.05 ns margin,
- legalizes only the new and resized cells, routes their nets again, and
  repairs antennas.

The second round therefore judges the first round's wires and diodes on a
fresh extraction. A round with nothing to do writes its database unchanged.

The extraction has to run in a session of its own. In the same session the
detailed router then stops on the rewritten wires::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(98.21, 107.27) end=(100.05, 107.61), layer met1 on net u_rebase/u_calc/_1258_

Looping the rounds inside one session was also tried, with the extraction run
as a separate process. The second repair then stopped on guides that lack
the first round's diode pins (``RSZ-0074``), so each round now runs as a make
stage of its own.

Results
-------

The rounds' summaries (``reports/8_2_eco_clock_summary.txt``,
``8_3_eco_clock_summary.txt``)::

  8_1_eco, extracted:  ss setup 0.101 hold 0.391  ff setup 2.036 hold 0.064
    7 slew and capacitance checks over the limit at ss
    mean 2.847 ns at ss, worst port register 0.348 ns from it, 99 late, 3 clock cells made stronger
  8_2_eco_clock, extracted:  ss setup 0.100 hold 0.389  ff setup 2.037 hold 0.064
    0 slew and capacitance checks over the limit at ss
    mean 2.844 ns at ss, worst port register 0.262 ns from it, 23 late, 1 clock cells made stronger

The first round made the gates of ``g_entry[5]``, ``[10]`` and ``[11]``
``sdlclkp_4``, resized ``fix_estimate_q[0][10]`` to ``sdfxtp_2`` and
``u_rebase/u_calc/_4747_`` to ``o21ai_4``, and added two antenna diodes.
The second made ``clkbuf_leaf_8_clk`` a ``clkbuf_16`` and left the
electrical checks as they were.

Sign-off (``--only slack,electrical,clocks,antenna,drc,lvs,routing,placement,parasitics,corners``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1
     - this run
   * - setup, func ss (ns)
     - 0.154
     - 0.159
   * - hold, ff (ns)
     - 0.040
     - 0.040
   * - setup, func ff (ns)
     - 2.063
     - 2.063
   * - hold, ss (ns)
     - 0.311
     - 0.319
   * - pins over slew, ss
     - 6 (1.752 ns)
     - 0 (worst 1.324 ns against 1.473)
   * - pins over capacitance, ss
     - 1 (119.9 fF)
     - 0
   * - port register skew, ss (ns)
     - 0.348
     - 0.277
   * - mean clock arrival, ss (ns)
     - 2.847
     - 2.856
   * - clock pin slew, tt (ps)
     - 146
     - 146
   * - cell area (um2)
     - 149,691
     - 149,725

Antenna, DRC, LVS, routing and placement pass. The latest port register is
now ``u_readout/u_fifo/g_entry[3].entry_data[22]`` at 3.133 ns against a mean
of 2.856. Upsizing ``clkbuf_leaf_8_clk`` in the second round loaded its
parent and moved the mean 12 ps later, so only 23 ps of margin is left.
Nothing after the second round checks its result, so sign-off is the only
check on it.
