Runs 03 to 05: first full pass to GDS and sign-off
==================================================

Run 03 took commit d6ec3ae through every stage. Placement met setup with 59 ps
to spare at SS, but global routing stopped on one M2 gcell edge, one track
over its adjusted capacity after repair, in the gap between the bucket row
and the second in-flight SRAM. That gap carries the row's horizontal traffic
and the slices' write data down to the in-flight pins, and it was 10.8 um.
We widened it to 15.12 um and made global placement routability-driven
(commit 727492e). The route then had no overflow, and detailed routing ended
with no violation.

The first sign-off on that layout failed equivalence, structure, crossings,
power, IR and the final gate simulation, because the clock-tree stage named
new nets like the buffers that drive them and sign-off's netlist reader
refused the netlist (commit ad03fe2 renames them). DRC found 132 M4.S.2
markers (horizontal M4 spacing, 40 nm) at five SRAM pin edges, between the
24 nm pin stubs that our GDS merge drew from the SRAM LEF and the router's
wire ends. The router's check, which reads the same LEF, found none. The kit
has no SRAM layout, and the stock flow leaves such cells empty, so the merge
now leaves them empty too (commit 6f604cd). DRC and LVS both passed on the
same layout afterwards.

Run 04 repeated the stages from the clock tree with the new names. Run 05
rebuilt every stage from commit c55d3bf, after an RTL fix that made the
directory read the same in the simulator and in the mutant flow's reading,
and was signed off whole.

.. list-table:: Run 05 by stage (flow's own reports, worst over func, capture and bist)
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Other
   * - detailed placement
     - +65.5
     -
     -
     - 55.6% utilization, ideal clocks
   * - clock tree
     - +1.5
     - +28.3
     - +10.1
     - 832 hold buffers; insertion 372 to 402 ps, skew 4.6 to 16.7 ps per group tree
   * - global route
     - +23.1
     - +34.7
     - +11.7
     - no overflow
   * - ECO, extracted
     - +23.4
     - +34.7
     - +12.7
     - 0 router violations
   * - sign-off
     - +21.3
     - +12.4 (all modes, SS and FF)
     -
     - 26 checks passed

Lines from the sign-off of run 05::

    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  structure    5 of 6 items passed
    FAIL  crossings    5 of 7 items passed
    ERROR record       0 of 1 items passed
    figures: setup_slack_ns=0.021319 hold_slack_ns=0.012397 power_mw=26.534 synth_cells=65879

Structure failed on 57 inputs that the interface ignores (reserved event
and completion bits, APB address bits 1:0), and crossings on the register
handshake between apb_clk and core_clk and on a scan chain that ends on an
APB flop. Both are listed in the sign-off configuration with their reasons
(commit 2ca4cef), and both checks passed on the same layout afterwards. The
record check needs a run with ``--record``, which is run 06.

While the sign-off of run 05 ran, a make call for the own checks rebuilt
every stage in the same folder, because the settings file had changed (the
outline was fixed at the values that the flow had computed). The rebuilt
layout gave the same figures at every stage and the same stagger to 0.1 ps,
but the sign-off of run 05 may have read files from both builds. Run 06 is
the whole sign-off of the rebuilt layout, with nothing else writing to it.

The own checks on the final layout of run 05 all passed: 32 chains of 508 to
509 flops (0.20% spread, eight per group), a scan shift of 1,022 cycles
through every chain with no error, no unknown control output after reset on
the RTL and on the final netlist, BIST passing and failing with each injected
fault on the final netlist, hold buffers 1.62% of cell area, no SLVT cell,
stagger 45.1 ps at SS and 28.1 ps at FF from 1.25 ns, the shift workload's
drop 0.69% on VDD and 0.94% on VSS, and the floorplan targets on the placed
design (55.6% utilization).

Not checked here: the shift workload's IR by sign-off itself (the own script
stands in, with an assumed activity of every flop toggling on half the shift
edges), and the timing of the SRAM paths beyond their typical-only views, so
the slack figures that rest on them are estimates.

Run 06 signed off that layout whole, with ``--record``::

    SIGNOFF PASS flc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift workload ran in its own configuration (``signoff/flc_shift.toml``,
power and IR only): 13.0 mW, drop 0.79% on VDD and 1.10% on VSS against
2.4%, both passed. Full excerpts are in ``signoff/run06_flc.txt`` and
``signoff/run06_flc_shift.txt`` beside this record. A fresh clone then rebuilt
every stage with ``make handoff own-checks`` and gave the same figures.
