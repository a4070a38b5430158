# Condor-URR

Condor-URR is the usage reporting engine of an edge 5G user-plane accelerator. It
counts bytes, packets and active seconds for 8,192 forwarding rules, compares
them with volume, time and event positions armed by the control plane, and
raises reports to the host and quota-hold notices to the packet forwarding
engine. It is built in ASAP7 for a 1.0 GHz core clock as eight copies of one
hardened rule slice (`urr_slice`, 1,024 rules and eight 256x128 SRAMs each)
around the shared top level `condor_urr`.

![Assembled subsystem, routed](runs/condor_urr_final.png)

## Targets and results

Figures come from the sign-off runs and flow reports named in the last column,
all made on 2026-12-25 and 2026-12-26 from the RTL frozen at commit `28da7f9`:
the slice of the second back-end pass (`runs/2026-12-25-second-pass.rst`,
signed off in `runs/2026-12-26-eco-round6.rst`) and the top after its sixth
ECO round (`runs/2026-12-26-eco-round6.rst`). Only a SIGNOFF PASS from the
sign-off command signs a level off; both levels have one.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | slice +12.4 ps; top +7.1 ps; flat +5.6 ps | sign-off runs of both levels, flat timing fifth run |
| hold at SS, TT and FF | 10 ps uncertainty | slice +7.8 ps; top +18.6 / +14.6 / +2.5 ps at SS / TT / FF; flat +3.7 ps at SS, +2.9 ps at FF | same |
| clock-pin slew at TT | at most 60 ps | slice 36.1 ps, top 37.8 ps | sign-off runs |
| port registers from the mean clock arrival | 5% of the period (50 ps) | slice 40.9 ps; top 41.5 ps at SS, 41.4 at TT, 41.3 at FF (`rpt_data[0]_reg`) | sign-off runs |
| spread throughput | 2 events per cycle | 2,000 per 1,000 cycles | bench run `workload` |
| hot-rule throughput | 1 event per cycle into one slice | 1,000 per 1,000 cycles, top and slice | bench runs `hot` |
| event to quota-hold notice | at most 12 cycles | 10 cycles | bench run `latency` |
| slice cells | about 22,000 (ceiling 44,000) | 38,941 at synthesis, `CB_DEPTH` 4 | slice sign-off run |
| top cells | about 14,000 (ceiling 28,000) | 17,326 at synthesis | `make top-synth` |
| subsystem cells | about 190,000 | 328,854 at synthesis | both of the above |
| SLVT share | at most 32% per level | slice 5.0%, top 2.1% in the final netlists | `make vt-final` |
| static IR drop | 3% flat (0.5% slice, 2.5% top) | slice 0.18%, top 1.89%; flat 2.06% on VDD and 1.94% on VSS | sign-off runs, `make ir-sum` |
| DRC and LVS | clean | slice clean, top clean (DRC deck on 738 of 3,686 windows) | sign-off runs |
| flat timing over both levels | one slice constraint set in eight places | fifth run: every judged slack passes, hold at SS judged for the first time; fails with 18 port budget findings (the budgets are not revised yet); port budget table in `doc/budget_table.rst` | `make flat-timing` |
| scan | full scan, every chain shifts | slice 4 chains, top 9 chains through the slices, all pass on the final netlists | `make checks` |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | slice 26 of 30 (25 without the extra bench) and 20 of 20; top 28 of 30 and 18 of 20 | sign-off runs |

The cell counts are far over the estimates. The Size section of the
specification shows where the flops go. Every level stays under its ceiling.

## Status

The RTL is frozen at commit `28da7f9` (the last change to `rtl/`). A later RTL
change needs a reason from a report, a review or a failing test.

Both levels are routed to GDS, and each has a whole sign-off run in both modes
(`func`, `shift`) on its final layout. A miss would stand in `signoff/pending`
with its figure; the file is empty.

- Slice: SIGNOFF PASS (`build/slice_signoff`), setup +12.4 ps at SS, hold
  +7.8 ps. Its mutant draw catches 26 of 30 against a bar of 26, counting
  the slice bench's `wrap` run, which stands as an extra bench
  (`[[extra_bench]]` in `signoff/urr_slice.toml`) because its 9.2 million
  cycles are too many for the gate-level repeats of the main runs. A release
  run (`signoff run --release`) does not count an extra bench, and the main
  runs alone catch 25 of 30, under the bar. The four survivors change no
  output that stimulus within the interface can reach: the link-out queue's
  `free[3]` is never set (free runs 0 to 4); the sweep walker's clock-gate
  enable held at 1 only clocks flops that would load what they already hold;
  `lw_rx` `rule[0]` inverted toggles each cycle and is read only at beat 6,
  and the interface sends the seven beats in consecutive cycles; report slot
  3 of bank 3 clocked on the falling edge captures the same data half a
  cycle early and is never read in its write cycle.
- Top: SIGNOFF PASS (`build/top_signoff`): 29 checks pass in both modes, the
  levels check among them on the slice's PASS. Setup +7.1 ps at SS, hold
  +18.6 / +14.6 / +2.5 ps at SS / TT / FF, port registers within 41.5 ps of
  the mean clock arrival, after six ECO rounds on the routed database. The
  sign-off command ran its DRC deck on 738 of the die's 3,686 windows, its
  own sample.
- Flat timing across both levels: every judged slack passes, now including
  hold at SS (setup +5.6 ps at SS, hold +3.7 ps at SS and +2.9 ps at FF). It
  fails on 18 port budget findings, since the slice's port budgets have not
  been revised from the flat table yet.
- The slice's timing view reads the paths it launches 19 to 20 ps better for
  hold at SS than flat timing does (its clock-to-output arcs are slower than
  the slice's own timing); the top's sixth ECO round allows for that with a
  hold margin of 28 ps at SS on those paths.
- `make signoff` from a clean checkout ran in full once, on the second pass's
  commit `00b81d3` (`runs/2026-12-26-clean-make-signoff.rst`): both levels
  were built to GDS and the slice's sign-off gave the same verdict, but the
  top's sign-off was stopped by the kernel for memory beside another run, so
  the target failed. A second clean checkout (`runs/2026-12-26-eco-round6.rst`)
  built the slice of commit `642314d` to GDS; its sign-off failed on setup at
  SS by 0.4 ps on one endpoint (`rpt_data[9]_reg/D`), since the slice's ECO
  stage repaired to a margin of 5 ps and its reroute moves setup by about
  12 ps. The ECO stage now repairs to 20 ps: a copy of that clean build, run
  again from its ECO stage, gave the slice SIGNOFF PASS (setup +22.7 ps). The
  signed-off slice above was made with the 5 ps margin, so the committed flow
  no longer rebuilds it bit for bit; a clean checkout gives the 20 ps layout.
  The same clean checkout built the top to GDS on its slice with all six ECO
  rounds: its finish report reads setup +8.9 ps at SS, hold +8.1 ps at FF and
  port registers within 27.9 ps of the mean; its sign-off was not run, so a
  complete `make signoff` from a clean checkout with the current flow has
  not run end to end.

The records in `runs/` give the causes and the next steps.

## Building

The flow is our own Yosys and OpenROAD Tcl, one script per stage with a
checkpoint each, driven by make. Each stage reruns when the content of its
inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: lock, design, bench and mutant checks at both levels, the slice through global placement with the floorplan and scan check and its bad inputs, the early sign-off checks of the placed slice and the synthesized top, and the SLVT share |
| `make slice-place`, `make slice-repair` | slice synthesis, floorplan, power grid, scan, placement, placement repair |
| `make slice-abstract` | slice LEF and one Liberty view per corner for the top |
| `make top-place`, `make top-repair`, `make top-congestion` | the top with the slice as a hardened macro, and its global-route congestion |
| `make slice-finish`, `make slice-views` | slice clock tree, global and detailed routing, the ECO on extracted wires, fill, GDS, then LEF, Liberty per corner, netlist and SPEF for the top |
| `make top-finish` | top clock tree, routing, six ECO rounds on extracted wires, fill and the assembled subsystem GDS, on the slice views |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each level in every mode (`build/slice_signoff`, `build/top_signoff`), then flat timing, the scan and four-state simulations and the flat IR sum |
| `make flat-timing` | flat timing across both levels and the slice port budget table (`doc/budget_table.rst`) |
| `make checks`, `make ir-sum` | scan shift through every chain of both final netlists, the four-state reset simulation, the flat IR-drop sum; `make checks-cases` and `make flat-timing-cases` show each check failing on its bad inputs |
| `make model` | the Murphi protocol models (needs rumur; not part of CI) |

Tools the project needs, all installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, rumur, Python 3, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `slice/`, `top/`, `model/` simulation models of the SRAM and clock-gate cells |
| `tb/` | reference model and the top and slice testbenches |
| `constraints/` | one SDC per level and mode |
| `flow/` | synthesis, floorplan, power grid, scan, placement scripts per level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions read by the sign-off command |
| `model/` | Murphi models of the bank pipeline and the command crossing |
| `doc/` | specification, interface, design review, models |
| `runs/` | run table and records |
| `scripts/`, `tests/` | own checks and their test inputs |
