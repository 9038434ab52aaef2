GDS antenna check
=================

Runs top-2.1-antenna, antenna-check-2.1 and top-antenna-repair-1 of the run table.

Why
---

``signoff``'s antenna check is ``check_antennas`` on the routed database. It
sees a partition or an SRAM only through its LEF: no wire or gate inside
them counts, and the abstract's diffusion area on a partition pin counted
from the pin's own layer, while the partition's driver may join the pin only
on a higher layer. ``make gds-antenna`` (``scripts/gds_antenna.sh`` with the
KLayout deck ``scripts/gds_antenna.drc``) checks the top's GDS flat, with the
partitions' and SRAMs' own layout, on li1 and met1 to met5: the side area of
one layer's shapes on a net (perimeter times the technology LEF's
thickness), over the gate area on the net, against the LEF's
``ANTENNADIFFSIDEAREARATIO`` for the diffusion joined up to and including
that layer. Vias are not checked. ``make gds-antenna-fault`` runs it on a
drawn layout (``tests/cases/gds_antenna_layout.py``) and passes only when it
reports the bare 250 um met2 wire and the wire whose driver joins on met3,
and not the wire with a diode (4 s, and in CI).

Release 2.1's flow, rebuilt
---------------------------

Run top-2.1-antenna: ``make hist_top-final`` at commit 901df62 (release 2.1)
at 6 threads, from synthesis, on a partition built from release 2.1's files
at 8 threads in the same session. The top's flow does not repeat itself
(run record "Release 2.1", Repeatability), so this layout is not release
2.1's own. Its flow reported no antenna net after the last rounds
(``eco_antenna after the last round: 0 nets over the rule``).

Run antenna-check-2.1: ``scripts/gds_antenna.sh`` on that GDS at commit
4b7bfa1, 4 threads, 715 s::

    gds_antenna: CHECKED 2298316 gate regions, 230 over the rule, in 715 s
    u_sequencer/_482_/B (net lane_readout_busy\[1\]) met4 ratio 3024 allowed 400
    u_merger/_0891_/B (net ro_data\[76\]) met3 ratio 2260 allowed 400
    u_merger/place2663/A (net ro_data\[101\]) met3 ratio 2011 allowed 400
    output2999/A (net net2971) met2 ratio 1804 allowed 400
    output2997/A (net net2969) met2 ratio 1799 allowed 400
    output2998/A (net net2970) met2 ratio 1799 allowed 400
    FAIL 37 gate pins over the antenna rule in .../hist_top.gds (230 regions)

By layer the 230 regions are 8 on met2, 86 on met3, 104 on met4 and 32 on
met5. Of the 37 nets, 36 are driven by a partition output pin (for example
``net2971`` from ``u_lane2/ts_ready``, ``ro_data[76]`` from
``u_lane2/ro_data[12]``) and one (``net2351``) by a top ``buf_12``; none
had a diffusion joined up to the violating layer. The partition's own GDS,
checked alone (that build's ``hist_lane.gds``, 100 s), has no
region over the rule.

The repair
----------

At commit 6377695 the partition's abstract gives its pins gate area only
(0.06 um2 on an input with no gate behind it, ``test_mode``) and no
diffusion, so ``check_antennas`` takes the top's wire on a net from a
partition output as unprotected and the flow's repair sees it; and the top's
global route stage puts a ``diode_2`` beside each of the 596 partition output
pins that drive the top, which joins the pin on the pin's layer at the latest.
On the placed top of that commit the legalizer put 155 of the 596 diodes more
than 20 um from their pin, the farthest 49.9 um.

Left open
---------

Run top-antenna-repair-1: the first top run with the repair (``make
hist_top-final`` at commit 6377695, 8 threads, from synthesis on the same
partition build) passed global route (596 diodes placed, 10 antenna nets
left for the repair round), the repair round and the antenna rounds (0 nets
over the rule), and stopped in the last setup repair: ``repair_timing``
crashed (``Signal 11``, in ``grt::GlobalRouter::updateDirtyRoutes`` under
``rsz::Resizer::journalRestore``) after warnings GRT-0304 on nets whose
guides did not cover moved pins. It started that repair at -0.790 ns
(``u_lane2/ts_zone[4]``, 90 endpoints), where run top-2.1-antenna started it
at -0.115 ns; the repair round had started at -0.922 ns and -0.722 ns. The
cause of the worse start was not traced. No GDS was written, so the repair
is neither checked in the GDS nor signed off. The net behind a top
``buf_12`` is not covered by the output diodes and rests on the flow's own
repair.
