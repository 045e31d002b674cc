# Epernay-TKS

Epernay-TKS is the top-k selection block of a near-memory vector-search die. It takes
eight 16-bit scores per cycle from each of eight DRAM banks, keeps the k best
candidates (k up to 127) of each of four queries in flight, returns the k-th best to
the banks as a threshold, and streams the results out. It is built in ASAP7 at
1.1 GHz as eight copies of a hardened sorter tile (`tks_tile`) under a top level
(`tks_top`) that holds the feeders, the merge tree, a seven-level heap with six
SRAMs, the results stream and an AXI4-Lite register file.

![Routed top level: eight tiles, feeder strip at the south, merge band at the north and the heap's column with its six SRAMs at the east](runs/tks_top_final.png)

## Status

The block is not signed off. The sorter tile signs off (`SIGNOFF PASS tks_tile`,
26 checks, run P9a). The top level's last complete sign-off is run P8
(`SIGNOFF FAIL tks_top`, 25 checks passed). Run P9 rebuilds the top with the fixes
for every P8 miss. It passed its clock tree, but its global route did not complete:
the first attempt's second repair round stopped on RSZ-0074 after round 1 had reached
-19.0 ps of setup at SS and -6.4 ps of hold at FF, and the second attempt's
incremental route ended in congestion (GRT-0116). None of its routed figures exist. Every open item stands in
`signoff/pending`. The RTL is frozen (specification, section 10), with the two
changes that section names. Figures come from the runs named in `runs/runs.rst`
and were made at commit `5ce923e` (P9) or `46f8e78` (P8). Figures of the top rest on
the SRAMs' typical-only Liberty and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained acceptance | at least 56 scores per cycle | 60.58 | bench run `workload`, P9 RTL |
| Heap rate, one query alone | one insertion per two cycles | 0.500 per cycle | bench run `single` |
| Bench on RTL | every run passes | 12 of 12 | `signoff --only bench`, both levels |
| Line and branch coverage | 90% | 100% and 100% | `signoff --only coverage`, top |
| Mutants caught | 85% and 70% | 29 of 30 and 20 of 20 (top) | `signoff --only mutants`, P9 RTL |
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks | run P9a |
| Tile setup and hold, routed | met at SS and FF | +23.6 ps (SS), +6.8 ps (FF) | run P9a |
| Tile static IR drop | 1.0% | 0.24% (VDD), 0.23% (VSS) | run P9a |
| Tile DRC and router markers | none | pass, 0 | run P9a |
| Tile Vt mix | SLVT at most 35%, RVT at least 30% | 1.1% SLVT, 32.0% RVT | run P9a, final netlist |
| Top sign-off | SIGNOFF PASS | FAIL: slack, gatesim, ir, clocks | run P8; P9 not routed |
| Top setup, routed, func | met at SS | -38.0 ps, 12 endpoints | run P8 |
| Top hold, routed | met at SS and FF | +6.6 ps (SS), -0.6 ps (FF) | run P8 |
| Top setup and hold, flat | met at SS and FF | setup -69.7 ps (SS), hold -2.4 ps (FF) | run P8 |
| Top static IR drop | 2.0% | 7.99% / 8.77% (P8 grid); 1.34% / 1.72% with the P9 grid on the P8 netlist | P8; trial D of P9c |
| Port register skew at SS | 45.5 ps | 52.7 ps (P8); 117.4 ps after the P9 clock tree, before the ECO's leaf delays | P8; P9d |
| core_clk to cfg_clk skew at the crossing registers | stated | 6.2 ps (SS), 12.4 ps (FF), after the tree | run P9d |
| Top DRC, LVS and router markers | none | DRC pass, LVS pass, 0 | run P8 |
| Scan flush, final netlists | every chain | 3 tile and 32 top chains pass | run P8 |
| Reset X check, final netlists | no unknown control output | pass at both levels | run P8 |
| Die outline | at most 41,574 um2 | 353.160 x 117.720 um (41,574 um2) | run P8, locked goal |
| Top Vt mix | SLVT at most 35%, RVT at least 30% | 1.6% SLVT, 32.2% RVT | run P8, final netlist |
| Top power, sustained workload | | 64.6 mW | run P8 |

What P9 changes, with the run record `runs/p9_closure.rst`:

- The tile's views carry the SDC's derates at their setup and hold values, which
  write_timing_model leaves out (43 ps at tile 4's `in_valid` in P8).
  `make view-agreement` compares the slack through every tile pin, views against
  flat.
- The top's supply mesh is derived from the power map, with M9 pairs over both SRAM
  columns and M6 and M7 at half pitch; the bump rows and the sign-off's feed points
  come from `floorplan/tks_top.supply` through `make supply-bumps`.
- Each bank's feeder registers are placed in a region under their tile, the feeder
  strip has a balanced clock branch of its own, each tile clock pin a buffer of its
  own, and the ECO adds delay ahead of early strip leaves.
- The results' output register loads through its own enable, not through a clock
  gate behind `res_ready`. The tile's assertions wait for a first reset.

Open, each in `signoff/pending` with its figure: the top's global route with hold
repair (GRT-0116 in P9; hold is to move to the ECO), and then the top's slack, hold,
IR drop, port skew and gate-level runs until a routed P9 top is signed off; flat timing and
the view agreement on the routed P9 top; `make signoff` has never run end to end from
a clean checkout.

Known weaknesses: the relay's reset value of query 3's run flag is a surviving
mutant, which the bench cannot reach from the ports (the flag is set for one cycle
in which no credit is free); the bench's latency checks of the threshold relay look
inside the design and run only in builds with `INTERNAL_PROBES`, which the sign-off
command does not set, while its port-level check of the filter's update edge runs in
every run; synthesis merges the feeders' equal run and abort registers across the
banks into one; the clock-arrival procedure is repeated in `flow/cts_top.tcl` and
`flow/feeder_leaves.tcl`, and the kit's Liberty list in `scripts/flat_timing.tcl` and
`scripts/view_agreement.tcl` (the first would rerun the top's clock tree if moved); the tile's hold at FF is 6.8 ps, under the 10 ps that its
flow aims at.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench, and simulation models of the SRAMs |
| `model/` | reference model in Python; `gen_cases.py` writes `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `floorplan/` | pin-order files of both levels |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `signoff/`, `designs/` | sign-off configuration of each level |
| `doc/` | specification, interface, integration notes and review record |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs the machine's Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the installed `signoff`
command, which is the project's sign-off.

## Use

The landing test runs `signoff` on the function checks of both levels (bench,
coverage, mutants), the tile's flow through placement with its floorplan check,
and the early sign-off of both levels:

    bash .ci/run

Each stage of the flow is a make target (`make tile-place`, `make top-route`,
`make top-gds`). A stage reruns only when the content of its inputs changes.
`make signoff` builds both levels to GDS, runs the sign-off command on each, and
then the bump check, the scan flush, the reset X check, the Vt mix and flat timing
at SS and FF in both modes on the final netlists. It takes about three hours on four threads a stage and runs outside CI.
