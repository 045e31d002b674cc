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

Release 1.0 of the block is not signed off. The sorter tile signs off
(`SIGNOFF PASS tks_tile`, run P10c, `make signoff` from a clean checkout, and with
`--release`). The top level does not: its best routed database (run P10d, the ECO of
this commit on the databases of P10c) passed 25 checks of its sign-off and failed
slack, electrical, port-register skew and the die-area goal, each listed in
`signoff/pending` with its figure and cause. Its power grid, gate-level runs, DRC,
LVS, scan flush and reset X check pass. The RTL is frozen (specification, section
10). Figures come from the runs named in `runs/runs.rst`: P10c ran at commit
`67d94ad` (started at `104746c`, see its record), P10d at `89c1d58`. Figures of the
top rest on the SRAMs' typical-only Liberty and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained acceptance | at least 56 scores per cycle | 60.58 | bench run `workload`, P10c |
| Heap rate, one query alone | one insertion per two cycles | 0.500 per cycle | bench run `single`, P10c |
| Line and branch coverage | 90% | 100% and 100% | sign-off `coverage`, top, P10c |
| Mutants caught | 85% and 70% | 29 of 30 and 20 of 20 (top) | sign-off `mutants`, P10c |
| Tile sign-off | SIGNOFF PASS | PASS | run P10c |
| Tile setup, routed | met at SS | +30.3 ps (SS), +248.4 ps (TT), +327.1 ps (FF) | run P10c |
| Tile hold, routed | met | +7.8 ps (FF), +16.2 ps (TT), +29.9 ps (SS) | run P10c |
| Tile static IR drop | 1.0% | 0.24% (VDD), 0.23% (VSS) | run P10c |
| Tile DRC and router markers | none | pass, 0 | run P10c |
| Tile Vt mix | SLVT at most 35%, RVT at least 30% | 1.0% SLVT, 32.0% RVT | run P10c, final netlist |
| Top sign-off | SIGNOFF PASS | FAIL: 25 passed, clocks failed, slack, electrical and goals open; with `--release` FAIL, 26 passed | run P10d; P10c failed slack, electrical, goals |
| Top setup, routed, func | met | -183.0 ps (SS), met at TT and FF | run P10d (P10c: -230.1 ps) |
| Top output setup, func | met | -204.3 ps (SS), -80.1 ps (TT), at `scan_out[22]` | run P10d (P10c: -247.3 ps) |
| Top hold, routed | met | -7.3 ps (FF), met at SS and TT | run P10d (P10c: -24.1 ps) |
| Top slew and capacitance | Liberty's limits | 7 pins over slew (0.43 ns), capacitance met | run P10d (P10c: 50 and 8) |
| Top static IR drop | 2.0% | 1.34% (VDD), 1.85% (VSS) | run P10c |
| Flat timing | met at SS and FF | setup -203.1 ps (SS), +5.7 ps (FF); hold -8.5 ps (FF func), -5.6 ps (FF shift) | run P10d (P10c: -386.0 and -29.5 ps) |
| Port register skew | 45.5 ps | 48.3 ps (SS, 2 registers) | run P10d (P10c: 44.1 ps, met) |
| core_clk to cfg_clk skew at the crossing registers | stated | 7.9 ps (SS), 13.3 ps (FF), after the tree | run P10a |
| Top DRC, LVS and router markers | none | DRC pass, LVS pass, 0 | runs P10c and P10d |
| Gate-level simulation | both levels | pass | runs P10c and P10d |
| Scan flush, final netlists | every chain | 3 tile and 32 top chains pass | run P10c |
| Die outline | at most 41,574 um2 | 354.024 x 117.990 um (41,771 um2) | run P10c, locked goal |
| Top Vt mix | SLVT at most 35%, RVT at least 30% | 1.6% SLVT, 33.0% RVT (block 1.2%, 32.4%) | run P10d, final netlist |
| Named paths after Vt recovery | met | setup met (merge compare-and-pop +30.9 ps at SS); hold -2.9 ps and -1.4 ps at FF | `make vt-mix`, run P10d |
| Top power, sustained workload | | 64.8 mW | run P10c |

What P10 changed, with the run record `runs/p10_closure.rst`:

- Repairs at global route run outside an incremental route, and the whole design is
  routed again after each round. The top leaves hold to its ECO, which repairs on the
  extracted parasitics and routes the design again (P9's hold repair at global route
  took 70 minutes and ended in congestion).
- The clock tree stage balances the feeder strip's leaves; the ECO meets the tile
  branch to the register mean again on the extracted parasitics (the tiles' registers
  came 32.9 ps early once routed) and brings the strip's leaves 20 ps ahead of it.
- `make vt-mix` reports leakage at SS and TT and the slack of the merge node's
  compare-and-pop, the heap root's compare, heap level 2's pending registers and the
  threshold relay, before and after the Vt recovery.
- `make handoff` builds the hand-off views (see Use).

Open, each in `signoff/pending` with its figure: the top's setup, output setup and
hold, and its slew, on nets and scan links routed round the corner of the merge band
beside the east column that the ECO's 736 hold buffers for merge leaf 3 fill; the
port-register skew of two threshold registers of one merge node (48.3 ps in P10d,
met in P10c); the die outline, which the floorplan still derives from the cell area;
the SRAM power that the locked limits use for the drop (8.05 mW an SRAM against the
requirements' 2 mW); flat timing, which follows the top's misses; the view agreement
on the routed P10 top. The next step, which reruns the top from synthesis, is to meet
the tile branch on routed parasitics before the top's global route and to fix the
outline.

Known weaknesses: the relay's reset value of query 3's run flag is a surviving
mutant, which the bench cannot reach from the ports (the flag is set for one cycle
in which no credit is free); the bench's latency checks of the threshold relay look
inside the design and run only in builds with `INTERNAL_PROBES`, which the sign-off
command does not set, while its port-level check of the filter's update edge runs in
every run; synthesis merges the feeders' equal run and abort registers across the
banks into one; the clock-arrival procedure is repeated in `flow/cts_top.tcl` and
`flow/feeder_leaves.tcl`, and the kit's Liberty list in `scripts/flat_timing.tcl` and
`scripts/view_agreement.tcl` (the first would rerun the top's clock tree if moved);
the read-back checks of the hand-off views repeat a small requirement procedure in an
sta and an OpenROAD script; the tile's hold at FF is 7.8 ps, under the 10 ps that its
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
at SS and FF in both modes on the final netlists. It took about three and a half
hours from a clean checkout (run P10c) and runs outside CI.

`make handoff` builds the hand-off views from the signed-off databases after
`make signoff`, one folder a level in `build/handoff/tks_tile` and
`build/handoff/tks_top`. Each holds the GDS, the LEF with its supply pins (M6 in the
tile, M8 and M9 at the top), Liberty views at SS, TT and FF written one corner a
session, the final netlist with and without taps, fill and decap, SPEF for each
corner (one extraction, since the kit has one set of rules), the func and shift SDC
as plain values, the pin-order file, setup and hold reports for each mode and corner
(the top's also flat), the IR reports and the Vt mix. Every view is read back in the
same target: the GDS in KLayout, the LEF and Liberty under a wrapper, and the
netlists, SPEF and SDC in sta. `make handoff-check-fails` shows the read-back
rejecting a LEF without supply pins and a truncated Liberty. None of these files is
committed, and the target has run only on the P8 top and the P9a tile.
