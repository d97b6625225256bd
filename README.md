# Locket-RXEQ

Locket-RXEQ is the adaptive-threshold slicer controller and feed-forward equalizer of one
106.25 GBd PAM4 receive lane, in ASAP7 at 1.107 GHz (`clk_core`, 903.3 ps), and in a second
speed grade for 113.4375 GBd at 1.1816 GHz (846.2 ps) with the same RTL, outline and pins. Each cycle it takes
the 1,440 thermometer bits of the lane's comparator bank, decodes 96 phases, equalizes them with
a six-tap FFE and slices them into 96 PAM4 decisions, while a threshold engine adapts the 240
comparator DAC codes and a sign-sign LMS loop adapts the FFE. It is built as 16 hardened tiles
(`rxeq_tile`, six phases each) in one row and a top level (`rxeq_top`) with the AHB-Lite slave,
the clock-domain bridge, the engine, the DAC code bank and the decision bus.

![Routed top level (top-route-8c, whose layout the rebuilds top-route-9 and top-route-10 gave again): 16 tiles in a row on the south edge with their units in colour, the DAC bank along the south strip, the control logic in the north strip; legend of the unit colours below the layout](runs/rxeq_top_routed.png)

**Status: release 1.1. Both grades signed off: 106.25 GBd (`rxeq_tile`, `rxeq_top`) and
113.4375 GBd (`rxeq_tile_113g`, `rxeq_top_113g`).** In make-signoff-7, one build folder that
started empty this session, release 1.0's levels were built again to GDS with the release's
figures, the 113.4375 GBd levels were made from them as metal-free ECOs, and `make signoff` (at
4b491e0, whose flow and sign-off inputs are 28fd202's) and `make signoff GRADE=113g` at 28fd202
gave SIGNOFF PASS on all four levels with every project check
passing on both grades (the grade's last `make signoff GRADE=113g`: tile 28 and top 31 checks passed, flat timing +5.1 ps at SS and +6.6 ps at FF). `signoff run --release` passes on both levels of the new
grade (release-check-3), and the views of both grades were written and read back (handoff-6).
The figures by grade are in the table below, the history of the grade's ECO in
`runs/grade_113g.rst`.

**Release 1.2 (ECO 1, the DAC code window) is open and not signed off.** Its RTL, model and
benches pass, and its ECO stage copies, places and routes the change into release 1.0's top, but
the routed result misses setup by 1,541 ps, and by 325 ps in the best trial (see *Release 1.2 (open)* below and `runs/eco1.rst`).
`signoff/pending` lists the ECO levels' misses; releases 1.0 and 1.1 have none.

## Grades and releases

Each release is named by its commit, since tags do not reach the landed repository. A later
release keeps every earlier grade buildable and signed off: `make signoff` builds 106.25 GBd as
before, and `make signoff GRADE=113g` the 113.4375 GBd grade.

| grade | levels | `clk_core` | release (commit) | clean run | setup at SS: tile / top / flat | hold at FF: tile / top / flat | SLVT share, whole | power at TT (top, sustained) | static IR: tile / top |
|---|---|---|---|---|---|---|---|---|---|
| 106.25 GBd | `rxeq_tile`, `rxeq_top` | 903.3 ps | 1.0 (9fbd7d7), and again in 1.1 (28fd202) | make-signoff-4 (1.0); make-signoff-7 (1.1), the same figures | +7.5 / +8.6 / +7.5 ps | +4.5 / +4.9 / +6.6 ps | 6.7% | 133.8 mW | 0.18% / 0.74% |
| 113.4375 GBd | `rxeq_tile_113g`, `rxeq_top_113g` | 846.2 ps | 1.1 (28fd202) | make-signoff-7 | +5.1 / +5.5 / +5.1 ps | +4.0 / +4.9 / +6.6 ps | 9.4% | 143.5 mW | 0.20% / 0.79% |

**Release 1.0 (106.25 GBd).** `make signoff` from a fresh clone
of 57920a7 into an empty build folder (make-signoff-4, 8 threads) built both levels to GDS and
through the top's ECO stage in 2 hours 12 minutes, and then passed both sign-offs: the tile
(SIGNOFF PASS, signoff-tile-10, 27 checks passed) and the top (SIGNOFF PASS, signoff-top-12, 30
passed, its figures within the recorded ones). The top closes at setup +8.6 ps at SS and hold
+4.9 ps at FF, with no slew pin over 320 ps (worst 314.1 ps), DRC clean on the windows the deck
drew, LVS clean, IR drop 0.74% and 133.8 mW on the sustained workload. Its ECO stage is
metal-free: 16 threshold-voltage swaps, and the last slew pin's driver (`place12887`, on a 159
um decision-bus wire) resized from `BUFx3` to `BUFx4` in place, with no wire changed. On these
layouts flat timing passes (+7.5 ps), `clk_core`'s insertion is at most 486.9 ps and its skew
68.9 ps at SS (`hclk`'s registers, not measured in that run, arrive at most 506.5 ps after their
pin in make-clocks-1), and scan shift, the targets and the four-state run pass. `signoff run --release`
passes on both levels with nothing open (release-check-2), and `make handoff` wrote every view
of both levels, which `make handoff-check` read back (handoff-4). `signoff/pending` is empty.
The release's layouts (tile-route-5 and top-route-10) are those of the previous rebuild again
(tile-route-4 and top-route-9, which rebuilt tile-route-3 and top-route-8c), the same to the
byte in their final DEF and netlist (the picture above).

Sign-off's DRC draws 303 of the top's 1,512 windows. The resized cell lies in none of the
default draw, and a partial DRC run with `--seed 5`, which draws it, passes on the same layout
(signoff-top-drc-seed5). On the routed tile the same move passed sign-off's DRC and LVS on 40
resized cells (`make eco-resize-trial`).

Open weaknesses, none of them a target: the ECO stage's drive-up repeats two helpers of the
timing repair script, its setup trial judges only the endpoint it aims at, its tap tolerance is
fixed and it scans every instance for each candidate; the top's view writer repeats the list of
data inputs of the view timing script. Two weaknesses of release 1.0's hand-off are mended
since (handoff-5 and handoff-6): the read-back now compares `rst_core_n` too, and the top's
Liberty views repeat byte for byte (each pin's timing groups sorted by related pin). See
`runs/closure.rst` and `runs/README.rst` for the runs.

**RTL freeze:** the RTL is frozen at commit 67862a6, the last change under `rtl/` (declared with
the first whole sign-off run, and coverage has been in CI since). From there on an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

## Targets

Figures from the release run make-signoff-4, `make signoff` from a clean checkout of commit
57920a7 into an empty build folder: the tile in its sign-off run signoff-tile-10, the top in
signoff-top-12, and the project's checks on the same layouts. The runs are listed in
`runs/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 96 symbols a cycle | 96 | top bench `workload`, signoff `bench` |
| capture to decision bus | at most 14 cycles | 11 | top bench `workload` |
| arithmetic | bit-exact against the reference model | every compared cycle matches in the bench runs, on RTL and on both final netlists | signoff-tile-10, signoff-top-12 `bench`, `gatesim` |
| coverage | 90% of lines and branches | tile 100% and 100%; top 100% and 99.3% | signoff `coverage`, in CI |
| mutants | 85% of 30, 70% of 20 in control | tile 30 of 30, 20 of 20; top 30 of 30, 19 of 20 | signoff `mutants` |
| `clk_core` setup at SS with OCV and 27 ps uncertainty | 0 ps | tile +7.5 ps; top +8.6 ps; flat +7.5 ps (flat and hierarchical within 1.1 ps; FLAT TIMING PASS) | signoff-tile-10, signoff-top-12, `make flat-timing` |
| hold at FF, 8 ps uncertainty | 0 ps | tile +4.5 ps; top +4.9 ps; flat +6.6 ps | signoff-tile-10, signoff-top-12, `make flat-timing` |
| shift mode | met | met at both levels | signoff-tile-10, signoff-top-12 |
| `cmp_therm` input delay | 360 ps | in the SDC | signoff `sdc`, `slack` |
| `dac_code` output delay | 400 ps | in the SDC | signoff-top-12 `sdc` |
| decision bus output delay | 450 ps | in the SDC | signoff-top-12 `sdc` |
| AHB-Lite in and out | 1.35 ns | in the SDC | signoff-top-12 `sdc` |
| clock insertion, pin to any flop | at most 600 ps | latest `clk_core` register 486.9 ps at SS and 315.5 ps at FF (make-signoff-4, and again in make-clocks-1); latest `hclk` register 506.5 ps at SS and 284.3 ps at FF (make-clocks-1, the first run that measured the 86 `hclk` registers) | `make flat-clocks` |
| `clk_core` skew | 100 ps | 68.9 ps at SS and 45.2 ps at FF over all 34,437 registers; inside one tile 21.8 ps; top port registers 19.7 ps from the mean at SS | `make flat-clocks`, signoff-top-12 `clocks` |
| clock slew at TT | 60 ps | tile 37.5 ps; top 28.2 ps | signoff-tile-10, signoff-top-12 `clocks` |
| slew at SS | 320 ps | tile 259.7 ps; top 314.1 ps (the last pin over, place12886/A, met by the ECO stage's drive-up in place) | signoff-tile-10, signoff-top-12 `electrical` |
| SLVT share | at most 28% of cells | tile 7.0%, top 0.5%, whole 6.7% | `make targets` |
| tile utilization | 58% | 58.7% (3,755.5 um2 of cells in a 6,402.3 um2 core) | `make targets` |
| channels between tiles | at most 10 um | 7.992 um | `make targets` |
| static IR drop | 3% (1% tile, 2% top) | tile 0.18%, top 0.74% | signoff-tile-10, signoff-top-12 |
| register file increment and read paths | met with no exception, slack per corner reported | worst setup +136.1 ps (SS), worst hold +31.3 ps (FF) | `make targets` |
| scan | full scan, every chain shifts | 2 tile chains, 35 top chains, all shift on the routed netlists | `make scan-shift` |
| power | sustained workload | tile 7.59 mW, top 133.8 mW with its 16 tiles at TT, by unit in `runs/power.rst` | signoff-tile-10, signoff-top-12 `power` |
| DRC and LVS | no class of error beyond a stock block's | clean at both levels on the windows the deck drew (tile 36 of 72, top 303 of 1,512); LVS traced clean on both | signoff-tile-10, signoff-top-12 `drc`, `lvs` |
| tile size | about 26,000 cells | 26,726 synthesized, 30,258 placed | signoff-tile-10 |
| top size | about 14,000 cells | 16,873 synthesized, 24,993 placed; 412,964 cells in all | signoff-top-12 |
| outline | 8:1, tiles in one row on the south edge, at most 145,800 um2 | 1,071.36 x 133.92 um (143,476 um2), tile 57.672 x 114.210 um | signoff-top-12 |

Each open item is listed in `signoff/pending`. The runs are recorded in `runs/`. One top
mutant survives sign-off's draw: it sits behind a 16-bit visit count that no bench run can fill
within the bench's 40 s. The sequencer's own test in CI catches it (see the verification plan).

## Release 1.0

Release 1.0 is commit 9fbd7d7 (tagged `v1.0` where it was made; the tag is not part of the
landed repository). Its RTL, constraints, flow and sign-off configuration are those of 57920a7,
on which the release runs ran. The commits between add the sequencer's test, the release's
figures in the documents and run records, and nothing that a flow stage or a sign-off run reads,
so `make signoff` at 9fbd7d7 finds every stage of make-signoff-4's build current.

| run | what | result |
|---|---|---|
| make-signoff-4 | `make signoff` from a fresh clone of 57920a7 into an empty build folder, 8 threads | SIGNOFF PASS on both levels (signoff-tile-10, 27 passed; signoff-top-12, 30 passed); scan shift, flat timing, flat clocks, targets and four-state pass; 3 hours 15 minutes |
| release-check-2 | `signoff run --release` on both levels of that build | SIGNOFF PASS on both, nothing open |
| handoff-4 | `make handoff` and `make handoff-check` on that build, against both sign-off reports | every view of both levels written, 20 read-back checks passed |
| make-signoff-5 | `make signoff` in a clean checkout of 9fbd7d7, on make-signoff-4's build folder | every flow stage up to date; SIGNOFF PASS on both levels and every check passes again, 57 minutes |

The records are in `runs/closure.rst` (Release 1.0) and `runs/handoff.rst`.

## Release 1.1

Release 1.1 adds the 113.4375 GBd grade and keeps 106.25 GBd as released. Its commit is
28fd202. The runs below were made in one build folder that started empty at the start of a
session (make-signoff-7), on commits whose flow, constraints and sign-off configuration are those
of 28fd202 (427915a changed the swap round's hold guard, and 4b491e0 and 28fd202 add only
records); the commits after 28fd202 add only run records and documents, nothing that a flow
stage or a sign-off run reads.

The grade's levels are metal-free ECOs of release 1.0's final layouts at 846.2 ps: threshold-
voltage swaps only, with sign-off's `frozen` check holding placement, pins, pin order, outline,
logic and every metal and via layer to 1.0's database (see *Speed grades* in the floorplan
chapter and in the integration notes, and `runs/grade_113g.rst`). The tile took 872 swaps (SLVT 6.98% to 9.87%), the top 25
(0.46% to 0.56%). Release 1.0's layouts came out of the same build byte for byte as before the
grade (make-signoff-6) and with the release's figures (make-signoff-7).

| run | what | result |
|---|---|---|
| make-signoff-7 | from a fresh clone of 9262277 into an empty build folder, 8 threads: 1.0's levels to GDS and ECO, the grade's ECOs (tile-eco-113g-6 and top-eco-113g-1 at 427915a, after the tile's first round at 9262277 was stopped for its speed), then `make signoff` and `make signoff GRADE=113g` at 28fd202 on that build | 106.25 GBd: SIGNOFF PASS on both levels (signoff-tile-11, 27 passed; signoff-top-13, 30 passed), figures equal to release 1.0's, scan shift, flat timing (+7.5 and +6.6 ps), flat clocks (486.9 ps insertion, 68.9 ps skew), targets and four-state pass. 113.4375 GBd: SIGNOFF PASS on both levels (signoff-tile-113g-4, 28 passed; signoff-top-113g-3, 31 passed, ``record`` compared), scan shift, flat timing (+5.1 and +6.6 ps), flat clocks (insertion at most 486.9 ps and skew 68.9 ps at SS, as for 1.0), targets and four-state pass |
| make-clocks-1 | 1.0's and 1.1's levels rebuilt from an empty build folder at 5ec6915 (flow and sign-off inputs as released), 8 threads; sign-off of the four levels, then `make flat-timing` and `make flat-clocks` of both grades with the clock insertion check extended to the `hclk` registers (`tests/flat_timing` as committed with this row) | SIGNOFF PASS on all four levels with the released figures (signoff-tile-13, 27 passed, +7.5/+4.5 ps; signoff-top-14, 30 passed, +8.6/+4.9 ps; signoff-tile-113g-5, 28 passed, +5.1/+4.0 ps; signoff-top-113g-4, 31 passed, +5.5/+4.9 ps); flat timing passes on both grades (+7.5 and +5.1 ps at SS, +6.6 ps at FF); flat clocks pass on both: 34,437 `clk_core` registers at most 486.9 ps (skew 68.9 ps) and 86 `hclk` registers at most 506.5 ps at SS, 315.5 and 284.3 ps at FF; the flat timing refusals 8 of 8 on each grade, the two new ones included |
| release-check-3 | `signoff run --release` on `rxeq_tile_113g` and `rxeq_top_113g` | SIGNOFF PASS on both, nothing open (tile 28 passed, top 31 passed) |
| handoff-6 | `make handoff` and `make handoff-check` of both grades, against their sign-off reports | every view of both grades written; read-back 24 checks passed for 106.25 GBd and 26 for 113.4375 GBd (the LEF and pin order of each grade level equal to 1.0's), 0 failed |

Figures of the 113.4375 GBd grade (the targets not listed are as for 1.0 in the table above,
measured on the grade's layouts by the same checks):

| target | limit | measured | run |
|---|---|---|---|
| `clk_core` setup at SS | 0 ps | tile +5.1 ps, top +5.5 ps, flat +5.1 ps | signoff-tile-113g-4, signoff-top-113g-3, `make flat-timing GRADE=113g` |
| hold at FF | 0 ps | tile +4.0 ps, top +4.9 ps, flat +6.6 ps | the same |
| ports (`cmp_therm`, `dac_code`, decision bus, AHB) | as 1.0 | in the SDC; worst input setup 89.5 ps and output setup 98.0 ps at SS at the top's ports | signoff `sdc`, handoff-6 |
| clock insertion and skew | 600 ps, 100 ps | insertion at most 486.9 ps on `clk_core` and skew 68.9 ps at SS, as for 1.0 (make-signoff-7 and make-clocks-1); `hclk` at most 506.5 ps at SS and 284.3 ps at FF (make-clocks-1) | `make flat-clocks GRADE=113g` |
| SLVT share | 28% | tile 9.87%, top 0.56%, whole 9.41% | `make targets GRADE=113g` |
| tile utilization, channels | 58%, 10 um | 58.66%, 7.992 um (the layout is 1.0's) | `make targets GRADE=113g` |
| register file increment and read paths | met, no exception | worst setup +79.0 ps (SS), worst hold +31.3 ps (FF), at 846.2 ps | `make targets GRADE=113g` |
| scan | every chain shifts | every chain of both grade netlists shifts (1,955 flops in the tile, 34,523 at the top) | `make scan-shift GRADE=113g` |
| static IR drop | 1% tile, 2% top | 0.20%, 0.79% | signoff-tile-113g-4, signoff-top-113g-3 |
| power | sustained workload | tile 8.15 mW, top 143.5 mW at TT (1.0: 7.59 and 133.8 mW) | the same |
| DRC, LVS, frozen layers | clean, every metal and via layer as 1.0's | DRC clean on the windows the deck drew, LVS traced clean, `frozen` 24 of 24 items with 0 changes at each level | the same |

Open weaknesses of the grade, none of them a target:

- The swap round logs, and judges its candidates by, the first path that OpenSTA returns at an
  endpoint, one per path group, not the worst of them: the 13 hold-buffer swaps at the grade's
  top were logged against the AHB-side path's 357 to 412 ps while the path that needed them came
  from the reset pipe. Its stop and its limits read the worst slack of all groups, and sign-off
  passes; changing the choice would change release 1.0's top round, so it stays.
- The grade tile's hold at FF reads +4.51 ps in the round's own session and +4.04 ps in sign-off
  on the same path (`scan_in[1]` into an S6 product's scan input), where both read +4.51 ps
  before the round. The 0.47 ps is not explained.
- make-signoff-7 was not one uninterrupted `make signoff-all`. Its first make (`make signoff
  GRADE=113g` at 9262277) was stopped after 1.0's tile ECO and went on as `make
  tile-abstract-113g` and `make top-eco` side by side; the grade tile's first round was stopped
  for its speed (tile-eco-113g-5) and ran again at 427915a; the grade's sign-off records were
  written by `--record` runs before the last `make signoff GRADE=113g`; and 1.0's `make signoff`
  ran at 4b491e0, whose flow and sign-off inputs equal 28fd202's.
- make-signoff-6, the rebuild of 1.0 after the period parameter, has no top sign-off (the
  machine was shut down during it); its layouts were compared byte for byte, and make-signoff-7
  signed 1.0 off again.

## Release 1.2 (open)

Release 1.2 is to add `DAC_WINDOW` (0x120, the window [L, H] of codes that the threshold engine
may write, see the interface and the integration notes) to both grades as a functional ECO of
the released tops: levels `rxeq_top_eco1` (106.25 GBd, from `rxeq_top`'s final database) and
`rxeq_top_113g_eco1` (113.4375 GBd, from `rxeq_top_eco1` through the grade's swap round), with
the released tiles. The released RTL, scripts and levels are unchanged: the change is
`eco/eco1.patch`, which `make eco1-src` applies to a copy in `build/eco1`. Neither ECO level is
signed off. State at commit of this README (runs in `runs/eco1.rst`):

| item | state | run |
|---|---|---|
| RTL, model, benches | the nine released runs pass unchanged on the patched RTL, and the three new runs pass; mutants 30 of 30 and 19 of 20, coverage 100% of lines and 99.36% of branches; four-state passes | bench runs on the patch; CI |
| patch found in the netlist | 65 changed register inputs; 291 gates copied, 40 inverters, 14 new scan flops (345 cells), 111 gates removed | eco-cones-4, eco1-stage-1 |
| placement and routing | new cells in free sites, no start cell moved, the riser's column kept free; 993 nets routed against the held layout, router 0 violations, every held wire unchanged; `frozen` passes with the listed exceptions (`signoff/rxeq_top_eco1_frozen.toml`) | eco1-trial-5, eco1-stage-1 |
| timing | setup -1,541 ps at SS (903.3 ps), 361 slew misses; hold +11.5 ps at FF. The routes around the new cells are up to 3.7 times their span, and some new cells sit 70 um from their loads | eco1-stage-1 |
| timing, median placement | setup -325.3 ps at 903.3 ps and -382.4 ps at 846.2 ps into the engine's `write_code`; hold +5.7 ps (the best so far, not yet through the make stage) | eco1-trial-6 |
| goals | cells added 345 (at most about 250), cells moved 0, setup and hold not met | eco1-stage-1 |
| `rxeq_top_113g_eco1`, views, power, `--release`, `make signoff-all` | not run | |
| clock insertion of both clocks (`make flat-clocks ECO=eco1`, part of `make signoff ECO=eco1`) | not run: no ECO level has a final layout in the build yet | |

`make signoff ECO=eco1` and `make signoff GRADE=113g ECO=eco1` build and sign off an ECO level
with the project's checks, and `make signoff-all` covers all six levels. `--early` does not
apply to an ECO level, which starts from a routed database.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, checks that the committed bench vectors equal what the model
writes, runs the bridge test (`tests/bridge`, the AHB slave and bridge at ten clock phases with
a synchroniser that resolves late at random), the sequencer's test (`tests/sequencer`, the turn
rules in Verilator, LMS turns past 65,535 visits included) and the four-state run
(`tests/four_state`, no output unknown after reset), runs `signoff run --only
lock,design,bench,mutants,coverage` on both levels, takes the tile through global placement with
the flow's own checks (unconstrained endpoints, constraints that match nothing, unconnected
supplies, floorplan and scan targets), and runs `signoff run --early` on the tile's placed
database and on the top's netlist, synthesized against views of the placed tile. For ECO 1 it
applies the patch (`make eco1-src`) and runs `signoff run --only lock,design,bench,mutants,coverage`
of `rxeq_top_eco1` on the patched RTL and bench, and `--only lock,design` of `rxeq_top_113g_eco1`
(both ECO levels share them). For the 113.4375 GBd grade it adds `signoff run --only lock,design` of `rxeq_tile_113g` and
`rxeq_top_113g` and `--early` of both grade configurations on the same placed tile and
synthesized top, and it runs the bridge test at both clock ratios (`clk_core` at 903.3 and
846.2 ps against `hclk` at 2.5 ns). The grades share the RTL and the benches, so the bench,
mutant and coverage runs of `rxeq_tile` and `rxeq_top` (in CI, and in each whole sign-off)
serve both grades; the grade's own sign-offs also run the benches on the grade's final
netlists (`gatesim`).

`make signoff` (grade 106.25 GBd, levels `rxeq_tile` and `rxeq_top`) builds both levels from a clean checkout to GDS (2 hours 12 minutes at 8 threads
in make-signoff-4, then about 50 minutes of sign-off and 13 of checks), runs `signoff run` on
the tile and then the top, and then the project's own checks: `make scan-shift` (every scan
chain of both final netlists shifted in Icarus), `make flat-timing` and `make flat-clocks` (the
top with its 16 tiles as netlists in OpenSTA, at SS and FF in both modes, and insertion and skew
over every `clk_core` register, by tile and by top unit), `make targets` (tile utilization,
channels, SLVT share, register-file slack) and `make four-state`. Each flow stage reruns only
when the content of a file it reads changes (stage stamps, see the floorplan chapter). The
flow's stages can also be run one at a time (`make tile-place`, `make top-cts` and so on). `make
handoff` writes the hand-off views of both levels (GDS, LEF, Liberty by corner with the mean
clock insertion, netlist, SPEF, SDC by mode, pin order and the register-file timing report) to
`build/handoff/`, and `make handoff-check` reads each of them back (20 checks, all passed in
handoff-4, see `runs/handoff.rst`). Between routing and sign-off each level goes through an ECO
stage (`make tile-eco`, `make top-eco`, part of `make signoff`): a partial `signoff run --only
slack` times the routed layout, `flow/scripts/eco.tcl` repairs only if its own session reads the
same worst slack within 3 ps, and the layout under sign-off is its result. The top's round is
metal-free (`flow/scripts/eco_swap.tcl`): threshold-voltage swaps, and a larger drive in place
of a buffer or inverter where only fill cells sit in the added sites and every wire landing
stays on its pin; `make eco-resize-trial` tries that move on the routed tile and runs sign-off's
DRC and LVS on the result. `python3 model/gen_cases.py` writes the bench vectors in
`tests/cases/`.

`make signoff GRADE=113g` does the same for the 113.4375 GBd grade (levels `rxeq_tile_113g` and
`rxeq_top_113g`, `clk_core` at 846.2 ps): it builds the 106.25 GBd levels first where they are
missing or out of date, makes each grade level as a metal-free ECO of the same 106.25 GBd level's
final layout (`make tile-eco-113g`, `make tile-abstract-113g`, `make top-eco-113g`; see *Speed
grades* in the floorplan chapter), signs off the grade's tile and top and runs the same checks
on the grade's layouts, with their results under `build/signoff/LEVEL`, `build/flat_timing/`,
`build/targets/` and `build/scan_shift/` by the grade's top level. `make signoff-all` runs both
grades in turn, and `make handoff GRADE=113g`, `make handoff-check GRADE=113g` and `make
power-report GRADE=113g` work on the grade's levels. Every SDC and check takes the period from
`CORE_PERIOD_PS`, which the Makefile sets from the grade and sign-off sets in each mode.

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
| `eco/` | ECO 1's patch of the RTL, model and top bench, applied to a copy by `make eco1-src` |
| `tests/` | bench vectors (`cases/`, generated), the project's own checks, the CI script |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | ORFS configuration and hook scripts of each level |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table, run records, sign-off figures, layout pictures, report excerpts |
