# Locket-RXEQ

Locket-RXEQ is the adaptive-threshold slicer controller and feed-forward equalizer of one
106.25 GBd PAM4 receive lane, in ASAP7 at 1.107 GHz (`clk_core`, 903.3 ps). Each cycle it takes
the 1,440 thermometer bits of the lane's comparator bank, decodes 96 phases, equalizes them with
a six-tap FFE and slices them into 96 PAM4 decisions, while a threshold engine adapts the 240
comparator DAC codes and a sign-sign LMS loop adapts the FFE. It is built as 16 hardened tiles
(`rxeq_tile`, six phases each) in one row and a top level (`rxeq_top`) with the AHB-Lite slave,
the clock-domain bridge, the engine, the DAC code bank and the decision bus.

![Routed top level: 16 tiles in a row on the south edge, the DAC bank along the south strip, the control logic in the north strip](runs/rxeq_top_routed.png)

**Status: not signed off.** Both levels are routed to GDS and have had a whole `signoff run` in
both modes. The tile passes (SIGNOFF PASS, run signoff-tile-2). The top fails (run signoff-top-1):
small setup and hold misses, slew on long wires, clock slew and port skew, IR drop 2.65%
against 2%, and an M6 width rule at its power via stacks; flat timing misses by 47 ps, and
clock insertion (668 ps) and skew (145 ps) over both levels are over their limits. Every miss
stands in `signoff/pending` with its figure and cause.

**RTL freeze:** the RTL is frozen at commit 67862a6, the last change under `rtl/` (declared with the first whole sign-off run, and coverage has been in CI since). From there on an RTL change needs a reason from
a report, a review or a failing test, named in its commit.

## Targets

Figures from commit 74e648d (the layouts of tile-route-1 and top-route-4) and the runs named in `runs/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 96 symbols a cycle | 96 | top bench `workload`, signoff `bench` |
| capture to decision bus | at most 14 cycles | 11 | top bench `workload` |
| arithmetic | bit-exact against the reference model | every compared cycle matches in 11 bench runs, on RTL and on both final netlists | signoff `bench`, `gatesim` |
| coverage | 90% of lines and branches | tile 100% and 100%; top 100% and 99.3% | signoff `coverage`, in CI |
| mutants | 85% of 30, 70% of 20 in control | tile 30 of 30, 20 of 20; top 30 of 30, 19 of 20 | signoff `mutants` |
| `clk_core` setup at SS with OCV and 27 ps uncertainty | 0 ps | tile +7.0 ps; top -3.5 ps (1 endpoint); flat -46.9 ps | signoff-tile-2, signoff-top-1, `make flat-timing` |
| hold at FF, 8 ps uncertainty | 0 ps | tile +9.2 ps; top -10.6 ps (14 endpoints); flat -12.4 ps | signoff-tile-2, signoff-top-1, `make flat-timing` |
| shift mode | met | tile met; top -2.08 ns on `scan_en` into the `hclk` registers | signoff-tile-2, signoff-top-1 |
| `cmp_therm` input delay | 360 ps | in the SDC; met at the tile (410 ps with the top's port buffer) | signoff `sdc`, `slack` |
| `dac_code` output delay | 400 ps | in the SDC | signoff-top-1 `sdc` |
| decision bus output delay | 450 ps | in the SDC | signoff-top-1 `sdc` |
| AHB-Lite in and out | 1.35 ns | in the SDC | signoff-top-1 `sdc` |
| clock insertion, pin to any flop | at most 600 ps | 667.8 ps at SS (tile alone 205 ps mean) | `make flat-clocks` on top-route-4 |
| `clk_core` skew | 100 ps | 144.5 ps at SS, 113.4 ps at FF (tile alone 17.5 ps) | `make flat-clocks` on top-route-4 |
| SLVT share | at most 28% of cells | tile 4.7%, top 0.9%, whole 4.5% | `make targets` |
| tile utilization | 58% | 63.0% (core sized at 58%; repair and the tree add 5 points) | `make targets` on tile-route-1 |
| channels between tiles | at most 10 um | 8.126 um | `make targets` on top-route-4 |
| static IR drop | 3% (1% tile, 2% top) | tile 0.71%, top 2.65% | signoff-tile-2, signoff-top-1 |
| register file increment and read paths | met with no exception, slack per corner reported | worst setup +128.6 ps (SS), worst hold +31.0 ps (FF) | `runs/register_file_timing.txt` |
| scan | full scan, every chain shifts | 2 tile chains, 35 top chains, all shift on the final netlists | `make scan-shift` |
| power | sustained workload | tile 14.0 mW (its `basic` run), top 236.8 mW (tiles 224.1 mW) at TT | signoff `power` |
| DRC and LVS | no class of error beyond a stock block's | tile clean; top 1,001 markers of M6.W.2; LVS traced clean on both | signoff `drc`, `lvs` |
| tile size | about 26,000 cells | 26,726 synthesized, 29,751 placed | tile-route-1 |
| top size | about 14,000 cells | 16,873 synthesized, 24,521 placed; 500,537 cells in all | top-route-4 |
| outline | 8:1, tiles in one row on the south edge | 1,036.8 x 129.6 um, tile 55.378 x 109.676 um | top-route-4 |

Each open item is listed in `signoff/pending`. The runs are recorded in `runs/`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, checks that the committed bench vectors equal what the model
writes, runs the bridge test (`tests/bridge`, the AHB slave and bridge at ten clock phases with
a synchroniser that resolves late at random) and the four-state run (`tests/four_state`, no
output unknown after reset), runs `signoff run --only lock,design,bench,mutants,coverage` on
both levels, takes the tile through global placement with the flow's own checks (unconstrained
endpoints, constraints that match nothing, unconnected supplies, floorplan and scan targets),
and runs `signoff run --early` on the tile's placed database and on the top's netlist,
synthesized against views of the placed tile.

`make signoff` builds both levels from a clean checkout to GDS (several hours), runs
`signoff run` on the tile and then the top, and then the project's own checks: `make
scan-shift` (every scan chain of both final netlists shifted in Icarus), `make flat-timing`
and `make flat-clocks` (the top with its 16 tiles as netlists in OpenSTA, at SS and FF in both
modes, and insertion and skew over every `clk_core` register), `make targets` (tile
utilization, channels, SLVT share, register-file slack) and `make four-state`. `make handoff`
writes the hand-off views of both levels (GDS, LEF, Liberty by corner, netlist, SPEF, SDC, pin
order and the register-file timing report) to `build/handoff/`. The flow's stages can also be
run one at a time (`make tile-place`, `make top-cts` and so on, listed in the floorplan
chapter). `python3 model/gen_cases.py` writes the bench vectors in `tests/cases/`.

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (with its built-in slang front end), OpenSTA, KLayout, Verilator 5, Icarus Verilog,
Python 3.11 with pytest, and the ASAP7 kit of the flow. All results go to `build/`, which the
repository does not hold.

## Contents

| folder | what |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file: `tile/`, `top/`, `common/` (clock gate and synchroniser wrappers) |
| `model/` | Python reference model, vector generator and unit tests |
| `tb/` | self-checking benches of the tile and the top |
| `tests/` | bench vectors (`cases/`, generated), the project's own checks, the CI script |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | ORFS configuration and hook scripts of each level |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table, run records, sign-off figures, layout pictures, report excerpts |
