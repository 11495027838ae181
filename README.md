# Sabzevar-DSC

Sabzevar-DSC is the inverse-map volume scan converter of a 4D ultrasound SoC. Each copy walks its share of the
display volume's 4x4x4-voxel bricks in Morton order, maps every voxel into the spherical sample volume with a shared
CORDIC and an affine step, caches the sample blocks that a brick needs in eight SRAM banks, and filters each voxel
with a separable 4x4x4 Catmull-Rom kernel. It is hardened as one flat ASAP7 macro, `dsc`, for a 1.0 GHz core clock
at SS, and four copies abut in a row on a fill bus and a configuration ring that pass through every copy.

![Routed dsc (run route-14): eight bank macros in four columns and the weight table in the south strip; clock cells in orange](runs/routed.png)

Release 1.1 is signed off: `make -k signoff` from an empty build folder ended `SIGNOFF PASS` for the full-size `dsc`,
every own check passes (clock tree, scan flush, reset, Vt mix, pass-through, floorplan and the two-instance
comparison), and `signoff run --release` ended `SIGNOFF PASS` (run records "Clean build route-10" and "Clean build
route-11"). Release 1.2 adds the derivative `dsc8`, at eight range lanes, which is signed off the same way (run
record "Release 1.2"). Release 1.2.1 keeps both layouts and completes their DRC over the whole die (run record
"Release 1.2.1"). Release 1.3 clocks each SRAM macro only in its access cycles, which lowers the power of `dsc` from
83.9 to 64.2 mW and of `dsc8` from 90.7 to 76.3 mW at the same clock, outline and checks (run record "Release
1.3"). Release 1.3.1 mends a core command that ran after a short `rst_n` (the core now takes no command for 64
`clk` cycles after its reset) and lays out both levels again: `dsc8` (dsc8-4) is signed off with every own check,
and `dsc` (route-13) ended `SIGNOFF PASS` but missed the own clock check's skew and fill port spread (run record
"Release 1.3.1"). Release 1.3.2 keeps dsc8-4 and gives `dsc` route-14, rerun from the ECO stage of route-13 with a
clock balance on the routed database; it is signed off with every own check (run record "Release 1.3.2"). The RTL was frozen at commit 4374e7f (run
record "RTL freeze"); two changes followed, to the tag store clock gate enables (row R18 of the design review) and,
for release 1.3, a clock gate in front of each SRAM macro (plan, section "Power"), and for release 1.3.1 the core's
hold after reset (row R19 of the design review).

## Targets

Both levels are the same RTL: `dsc` at four range-tap lanes, and the derivative `dsc8` at eight (`make LEVEL=dsc8`),
on an outline of its own (plan, section "Derivative dsc8").

### dsc

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS | 1.0 GHz | +9.9 ps worst setup slack; mode shift passes | route-14, signoff |
| hold at every corner | no negative slack | passes in both modes at SS, TT and FF (+5.9 ps at FF) | route-14, signoff |
| cells | about 50,000 (ceiling 100,000) | 63,121 after synthesis | route-14, signoff size |
| range lanes N | 4 to 16, nearest 50,000 cells | 4 | run record "Lane count from the first synthesis" |
| resident rate | one voxel every 64/N cycles | 16.0 cycles a voxel at N = 4 | bench run test=workload |
| outline | 1.4:1 at 54% starting utilization | 206.388 x 147.420 um, 54.3% at the floorplan | route-14 |
| routing layers | M1 to M7 signals, M8 and M9 power | routed on M1 to M7, no violation | route-14, signoff drc |
| SLVT share | at most 28% of cells | 1.90% (1,240 of 65,185 cells) | route-14, own Vt check |
| clock slew at TT | at most 60 ps | 52.08 ps at worst | route-14, signoff clocks |
| clock insertion and skew | at most 350 ps and 80 ps | 329.9 ps and 63.8 ps over every sink (register skew 55.3 ps, SRAM clock pins 266.0 to 272.6 ps) | route-14, own clock check |
| port register latency, west and east | within 20 ps | 8.4 ps | route-14, own clock check |
| static IR drop | at most 2% per rail | VDD 1.08%, VSS 1.17% (estimates: the SRAM power is taken from the specification) | route-14, signoff ir |
| power | at most 71.3 mW (goal of release 1.3) | 64.5 mW on the resident workload (estimate, typical-only SRAM models); 64.5 mW on route-13, 64.2 mW on route-12 | route-14, signoff power |
| Liberty models | SS, TT and FF | built from the routed database, one corner a session; the two-instance comparison agrees within 2.54 ps on every boundary path at each corner | route-14 |

Route-14 is route-13, built from an empty build folder at commit a75dc81, rerun from the ECO stage at commit 3191cb2,
which adds the clock balance on the routed database (plan, section "Clock structure"); its recorded `make -k
signoff`, at ea1203c with the DRC window and seed lists of 9cb7bbe, found every stage current (run record "Release
1.3.2"). Route-13 missed the own clock
check's skew (88.6 ps) and fill port spread (29.8 ps).

### dsc8

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS | 1.0 GHz | +24.4 ps worst setup slack; mode shift passes | dsc8-4, signoff |
| hold at every corner | no negative slack | passes in both modes at SS, TT and FF (+7.2 ps at FF) | dsc8-4, signoff |
| cells | at most 114,000 | 69,909 after synthesis | dsc8-4, signoff size |
| range lanes N | 8 | 8 (`bench_range_lanes`) | dsc8-4, signoff bench |
| resident rate | at most 8 cycles a voxel (125 Mvoxel/s) | 8 cycles a voxel | dsc8-4, signoff bench |
| outline | 1.4:1 at 54% starting utilization of its own netlist | 212.058 x 151.470 um, 54.2% at the floorplan | dsc8-4 |
| routing layers | M1 to M7 signals, M8 and M9 power | routed on M1 to M7, no violation | dsc8-4, signoff drc |
| SLVT share | at most 28% of cells | 1.77% (1,272 of 72,008 cells) | dsc8-4, own Vt check |
| clock slew at TT | at most 60 ps | 50.21 ps at worst | dsc8-4, signoff clocks |
| clock insertion and skew | at most 350 ps and 80 ps | 293.9 ps and 62.1 ps over every sink (register skew 62.1 ps, SRAM clock pins 245.8 to 259.3 ps) | dsc8-4, own clock check |
| port register latency, west and east | within 20 ps | 8.8 ps | dsc8-4, own clock check |
| static IR drop | at most 2% per rail | VDD 1.22%, VSS 1.12% (estimates, as for dsc) | dsc8-4, signoff ir |
| power | at most 77.1 mW (goal of release 1.3) | 76.5 mW on the resident workload (estimate); 76.3 mW on dsc8-3 | dsc8-4, signoff power |
| Liberty models | SS, TT and FF | the two-instance comparison agrees within 0.45 ps on every boundary path at each corner | dsc8-4 |

Run dsc8-4 was built from an empty build folder at commit a75dc81 (run record "Release 1.3.1"); release 1.3's
dsc8-3 was built at d3a6c93, and release 1.2's dsc8-1 from commit ab804a3.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module a file; `dsc` is the top |
| designs/ | the design description of `dsc8`, which sets the lane count to 8 |
| model/ | bit-exact Python reference model and the generator of the bench vectors |
| tb/ | self-checking testbench and the simulation models of the two SRAM macros |
| tests/cases/ | generated bench vectors, and the bad inputs that the flow checks must reject |
| formal/ | Murphi models of the fill messages and of the lookup pipeline |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | OpenROAD-flow-scripts settings and the floorplan, pin, power grid, scan and placement hooks; flow/dsc8/ holds what `dsc8` sets otherwise |
| scripts/ | the project's own flow checks and helpers |
| power/ | the split of a routed level's power by part, from the power check's files (plan, section "Power") |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records, the layout pictures and signoff.csv, the figures of the last whole sign-off run as `signoff run --record` writes them |
| views/ | the hand-off views of the released `dsc` layout, as `make views` builds them, and the manifest of those kept out of git; views/dsc8/ holds `dsc8`'s |

## Test

```
make test
```

This runs the model's self-check and the vector check, `signoff run signoff/dsc.toml --only lock,design,bench,mutants,coverage`,
`signoff run signoff/dsc8.toml --only lock,design,bench` (the bench at eight lanes), the reset sweep and its bad
input (`make reset-sweep`, `make reset-sweep-cases`), synthesis, floorplan and placement of the full design, the placement checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), the floorplan and scan target check, and `signoff run --early` on
the placed database. The function run goes beside the flow at low priority, and the three checks of the placed
database start together, so `make test` runs up to eight jobs. The flow in `make test` is `dsc`'s. CI runs the same command through `.ci/run`, with
`SKIP_REPORT_METRICS=1` so that ORFS writes no stage reports, and builds the same databases as `make signoff`. The CI
service passed it in 15 minutes at commit 3fdfbbc; on a shared machine it took 30 to 32 minutes, down from 42 (run
record "CI time").

Other targets, each for `dsc` unless `LEVEL=dsc8` is given (which builds into build/dsc8/ and uses
signoff/dsc8.toml):

| target | what it does |
| --- | --- |
| `make finish` | the flow through clock tree, global and detailed routing, the ECO stage and finish to `6_final.odb` and `6_final.gds` |
| `make eco` | the ECO stage alone: rounds of slew, setup and hold repair on the routed database, with extracted parasitics, each followed by a reroute of every net from its guides, then threshold swaps for the hold left over |
| `make routed-picture` | the layout picture of `6_final.odb` (runs/routed.png) |
| `make signoff` | rebuilds the layout through GDS, runs `signoff run signoff/dsc.toml` and every own check (use `-k`) |
| `make own-checks` | Vt mix, clock insertion, skew and port register latency, pin twins and the three-cycle pass-through on the routed database |
| `make scan-flush` | shift simulation through the nine scan chains of a database |
| `make reset-check` | four-state Icarus run of the RTL: no control output unknown after reset |
| `make reset-sweep` | Verilator run of the RTL with short `rst_n` pulses at every position of a volume start's and a table write's handshake: no command runs after the core's reset, and one that did not run is reported dropped |
| `make views`, `make two-instance` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, pin order, netlist, SPEF, SDC) and the two-copy model comparison |
| `make views-commit` | copies the views of the final database into views/ (views/dsc8/ for `dsc8`), for a release |
| `make bench-dsc8` | `dsc8`'s lock, design and bench checks |
| `make model` | the Murphi models (needs Debian's `rumur`) |
| `make unit-cells` | cell counts by unit at N = 4, 8 and 16 |
| `make check-flow-cases`, `make own-checks-cases`, `make scan-flush-cases`, `make reset-check-cases`, `make reset-sweep-cases`, `make two-instance-case` | feed each own check its bad inputs from tests/cases/, and fail unless each is caught |

## Hand-off views

The views that an SoC reads are kept in views/, as `make views` builds them from the final database.

| file | view |
| --- | --- |
| `dsc.lef` | abstract, with obstructions on M1 to M7 |
| `dsc.pins` | edge, order, layer and offset of every signal pin |
| `dsc_ss.lib`, `dsc_tt.lib`, `dsc_ff.lib` | timing models of mode `func` |
| `dsc_ss_early.lib`, `dsc_tt_early.lib`, `dsc_ff_early.lib` | the same models with early clock-to-output arcs, for hold |
| `dsc_func.sdc`, `dsc_shift.sdc` | constraints of both modes |
| `manifest.txt` | size in bytes and SHA-256 of `dsc.gds`, `dsc.v` and the SPEF of each corner |

Every file begins with a header that names `make views`, the run and the commit of its sources, and each Liberty
model carries the same text in its library comment. That commit is the last one that changed rtl/, constraints/,
flow/, scripts/, make/ or design.json, not HEAD, so that records, documents and the views themselves can be
committed later without changing the views. A new run's views are committed in three steps: set `VIEWS_RUN_NAME`
in make/views.mk and commit it with the run's sources, run `make views-commit` once the flow has finished, and
commit views/. `make views-commit` refuses views of any other database, views with placement parasitics, and
sources with uncommitted changes, because no commit would then hold what the header names.

The GDS, the netlist and the SPEF are not committed. The project keeps netlists, GDS and SPEF out of git, and the
SPEF would be too large for it in any case (42 MB a corner on route-10's placed database, before routing). Their
size and SHA-256 are listed in the manifest instead. To get them, check out the commit that the header names,
run `make -j4 views`, which builds the flow through GDS first, and compare `build/views/manifest.txt` with
`views/manifest.txt` (`cmp` prints nothing when every file is equal). The netlist and the SPEF hold no time stamp,
apart from the SPEF's `*DATE`, which is set to the date of that commit. The flow's GDS is written again by KLayout
without the time stamps of its library and cell records.

`make signoff` builds the views before `signoff run`, whose rebuilt check compares each committed view with the
one just built: Liberty figures may differ by 1% or 0.5 ps, and every other file must be equal byte for byte.
The manifest thus holds the GDS, the netlist and the SPEF of a whole run to those of the release. The Liberty
models are compared by their figures alone, so a model whose header names another commit still passes. The
headers of the LEF, the pin order, the SDC and the manifest name the same commit and are compared exactly.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from a whole run is
signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with KLayout's module (`$PYTHON_EXE`), Tcl and GNU make.

signoff's drc check cannot serve the whole die: its draw of windows never reaches some of them (the `tool:` row
`drc_windows` in signoff/pending). For those windows the DRC stand-in, `make drc-standin`, runs the same deck (the
platform's asap7 KLayout deck in `$FLOW_HOME`) and judges it by the rule of the specification, section "DRC over
the whole die".
`make model` needs `rumur` and a C compiler.

## Status

Closed:
- Specification, interface, integration notes and review table (doc/), with the cases of both reviews and the
  change after the RTL freeze.
- Reference model and vectors; protocol models of the fill messages and the lookup pipeline.
- Full RTL at N = 4 and N = 8. The ten bench runs pass at both, coverage is 99.6% of lines and 99.3% of branches,
  and mutants pass their bars; the bench passes on the synthesized and the final netlists. Three mutants survive
  (a reset term of a filter clock gate enable, and two extra waits in the prefetcher). Over the bench runs, a
  cycle-by-cycle comparison of the ports finds none of them changing a port value that the interface defines (run
  record "Mutant survivors"), and the specification gives the reason for each.
- Constraints for both modes, floorplan, pins, power grid, scan swap and stitch, placement, a clock tree with our
  own trunk, leaf-level clock gates, SRAM taps and leaf balance, global and detailed routing with no violation,
  the ECO stage in up to three rounds on extracted parasitics, the hold swap stage, GDS.
- Release 1.1 (`dsc`): route-10 and its rebuild route-11 end `SIGNOFF PASS` in a recorded whole run and in the
  release run, every own check passes with skew judged over every sink, and the committed views equal the
  rebuilt ones.
- Release 1.2 (`dsc8` beside `dsc`): `dsc8` at eight lanes (69,545 cells) on its own outline and floorplan ends
  `SIGNOFF PASS` in its recorded and release runs with every own check passing, and a clean rebuild reproduces
  it; `dsc` reproduces release 1.1.
- Release 1.2.1: every window of both dies has been through the platform's DRC deck, by signoff's drc check or by
  the DRC stand-in, with no marker outside the stock classes; the plan states where the range lanes are placed
  and what that costs.
- Release 1.3 (power): both levels end `SIGNOFF PASS` in their recorded and release runs with power at 64.2 mW on
  `dsc` and 76.3 mW on `dsc8`, under the goals of 71.3 and 77.1 mW, and every own check passing.
- Release 1.3.1 (`dsc8`): dsc8-4, with the core's hold after reset, ends `SIGNOFF PASS` in its recorded and release
  runs with every own check passing.
- Release 1.3.2 (`dsc`): route-14, with the core's hold after reset and the ECO stage's clock balance, ends `SIGNOFF
  PASS` in its recorded and release runs with every own check passing, the clock tree's skew (63.8 ps) and fill port
  spread (8.4 ps) among them.
- CI time: the CI service passed `.ci/run` in 623 s at the last landing, within the aim of 20 minutes.

Open:
- signoff's drc check never draws some windows over the bank macros and at the die corners: 58 of `dsc`'s 315
  and 48 of `dsc8`'s 352 over seeds 1 to 40 on the layouts of release 1.3.2. This is the `tool:` row `drc_windows`
  in signoff/pending. The DRC stand-in (`make drc-standin`, part of `make signoff`) runs the platform's deck on every
  window that no passed seed drew, and it passes on both levels (run record "Release 1.3.2").
- `dsc8` meets its power goal of 77.1 mW by only 0.6 mW (76.5 mW on dsc8-4). The leaf gates on idle registers of the plan's recovery
  (3.2 mW of clock pin power on `dsc`) were not made.
- Hold at FF passes by 5.9 ps on `dsc` and 7.2 ps on `dsc8`, and setup at SS by 9.9 ps on `dsc`. The ECO stage times hold on estimated wires, and its
  reroute gives back part of its 10 ps margin.
- The ECO stage's clock balance takes the delay cell nearest its target even where that overshoots, so a group
  that needs less than half the smallest cell's delay could end further off than it was (plan, section "Clock
  structure"). No group did on route-14.
- `dsc` and `dsc8` both name their macro and Liberty cell `dsc`, so an SoC that used both would have to rename
  one (integration notes, section on `dsc8`).

## Release 1.3.2

Release 1.3.2 signs off `dsc` with the mend of release 1.3.1. Route-13's routed clock wires had parted the sinks that
the clock tree stage balanced: the net from the fill port tree's centre to its east edge went round the east bank
column, and the bank clock pins came early. Each ECO round on `dsc` now first delays early clock sinks on the
extracted parasitics (flow/eco_clock_balance.tcl; plan, section "Clock structure"). Route-14 is route-13 rerun from
the ECO stage with it, at commit 3191cb2.

| figure | route-13 | route-14 | limit |
| --- | --- | --- | --- |
| skew over every sink | 88.6 ps | 63.8 ps | 80 ps |
| west and east fill port registers | 29.8 ps | 8.4 ps | 20 ps |
| clock insertion | 330.8 ps | 329.9 ps | 350 ps |
| worst setup slack at SS, hold slack at FF | +15.9 ps, +6.6 ps | +9.9 ps, +5.9 ps | 0 |
| power on the resident workload | 64.51 mW | 64.53 mW | 71.3 mW |

- The first ECO round put one delay cell behind the west fill port edge buffer and one in front of the clock pins of
  banks 1 to 7 and the weight table; the second round found nothing to delay. The two rounds added 822 cells, 820 of them buffers.
- The recorded whole run ended `SIGNOFF PASS dsc: 29 passed` with every own check passing; the release run ended
  `SIGNOFF PASS dsc: 30 passed; not applicable: frozen, antenna, levels, faults`.
- DRC over the whole die: ten passed seeds of signoff's drc (228 of the 315 windows) and the DRC stand-in on the
  other 87, with no marker outside the stock classes.
- `dsc8` keeps dsc8-4 and its release 1.3.1 runs. Its ECO stage's inputs changed at 3191cb2 only by the step that its settings
  leave off; rerun from that stage at HEAD, it gave the same GDS, netlist and views, the SPEF equal but for its
  date line, and its views are stamped for 224b85d. Its release run on the restamped views, at d5ac9ff, ended `SIGNOFF PASS dsc8: 30 passed; not applicable: frozen, antenna, levels, faults`.
- The views of both levels are stamped for commit 224b85d.

## Release 1.3.1

Release 1.3.1 mends a fault of both levels: a volume start or table write met by a three-cycle `rst_n` a few ns after
its tenth byte ran after the reset, often with STATUS bit 2 low. The core now takes no command until the 66th rising
edge of `clk` after `rst_n` rises, so the ring sees STATUS bit 1 high after every legal pulse and abandons the
handshake (design review, row R19; interface, sections Registers and Conflicts and ordering).

- Function: the locked bench's `core_reset` run, with three-cycle pulses 0.5 to 12.5 ns after a volume start's tenth
  byte, failed on the old RTL ("request ... where every block should be resident") and passes on both levels. The
  reset sweep (`make reset-sweep`, part of `make test`) passes on 2,512 pulses of 3 to 80 cycles at every position
  of a volume start's and a table write's handshake, and fails with 160 misses on the ring core without the hold.
- Layouts: route-13 (`dsc`) and dsc8-4 (`dsc8`), built with `make finish` from an empty build folder at commit a75dc81.

| level | run | recorded whole run | release run | own checks | power | setup, hold |
| --- | --- | --- | --- | --- | --- | --- |
| `dsc8` | dsc8-4 | `SIGNOFF PASS dsc8: 29 passed` | `SIGNOFF PASS dsc8: 30 passed` | all pass | 76.5 mW | +24.4 ps, +7.2 ps |
| `dsc` | route-13 | `SIGNOFF PASS dsc: 29 passed` | `SIGNOFF PASS dsc: 30 passed` | clock tree misses skew (88.6 ps) and fill port spread (29.8 ps) | 64.5 mW | +15.9 ps, +6.6 ps |

- DRC over the whole die as in release 1.3: ten passed seeds of signoff's drc on each level (227 of `dsc`'s 315
  windows, 270 of `dsc8`'s 352) and the DRC stand-in on the other 88 and 82, with no marker outside the stock
  classes.
- `dsc8` is signed off at release 1.3.1. `dsc` is not: its mended layout misses the own clock check, and release 1.3's
  route-12, which meets it, has the fault. No ECO or metal-change script of an earlier layout is left over.
- The figures come from the recorded runs at commits d514050 (`dsc8`) and 87fd7f3 (`dsc`), on the layouts built at
  a75dc81; the views of both are stamped for commit f444929.

## Release 1.3

Release 1.3 clocks each SRAM macro through a clock gate of its own, enabled by the register that drives its chip
enable, so that the eight banks and the weight table are clocked only in their access cycles (plan, sections
"Clock structure" and "Power"). Clock, outline, power settings and every other check stay as in release 1.2.1.

| level | run | power before (release 1.2.1) | power after | goal | macro clock pins before and after |
| --- | --- | --- | --- | --- | --- |
| `dsc` | route-12 | 83.9 mW (route-11) | 64.2 mW | at most 71.3 mW | 24.32 and 5.04 mW |
| `dsc8` | dsc8-3 | 90.7 mW (dsc8-1) | 76.3 mW | at most 77.1 mW | 24.32 and 10.09 mW |

- The saving comes from the macros' clock pins, whose Liberty charges 1.345 pJ on every edge: gated, a bank or the
  table is clocked in about a fifth of the cycles on `dsc` and two fifths on `dsc8`. Every other part moved by less
  than 0.25 mW (plan, section "Power", subsection "Release 1.3"; runs/power-split-1.3.txt).
- Both layouts were built from an empty build folder at commit d3a6c93; the recorded whole runs ended `SIGNOFF PASS dsc: 29 passed` and
  `SIGNOFF PASS dsc8: 29 passed`, and the release runs `SIGNOFF PASS dsc: 30 passed` and `SIGNOFF PASS dsc8: 30 passed`.
- DRC over the whole die as in release 1.2.1: ten passed seeds of signoff's drc on each level (229 of `dsc`'s 315
  windows, 264 of `dsc8`'s 352) and the DRC stand-in on the other 86 and 88, with no marker outside the stock
  classes.
- The figures of this release come from the recorded runs at commits 943dad4 (`dsc`) and 9015bfa (`dsc8`), on the
  layouts built at d3a6c93. The layouts of releases 1.1, 1.2 and 1.2.1 are built
  from their own commits (4068054 and ab804a3).

## Release 1.2.1

Release 1.2.1 keeps the layouts of releases 1.1 (`dsc`, route-11) and 1.2 (`dsc8`, dsc8-1) and completes their DRC
over the whole die. Its figures come from commit eedae32 (`dsc`'s recorded run ran at 48e8459, which differs in
documents only), with the flow and the DRC stand-in at f0d835c and the views stamped for that commit.

| level | windows | checked by signoff's drc (seeds run) | checked by the DRC stand-in | markers outside the stock classes |
| --- | --- | --- | --- | --- |
| `dsc` | 315 | 243 (20 seeds) | 72 | 0 |
| `dsc8` | 352 | 297 (27 seeds) | 55 | 0 |

- The recorded whole runs ended `SIGNOFF PASS dsc: 29 passed` and `SIGNOFF PASS dsc8: 29 passed`, with every own
  check passing, the stand-in and its cases among them. The release runs ended `SIGNOFF PASS dsc: 30 passed` and
  `SIGNOFF PASS dsc8: 30 passed; not applicable: frozen, antenna, levels, faults`.
- The windows that signoff's drc check never draws stay listed as the `tool:` row `drc_windows` in signoff/pending.
- The window lists of each level and the stand-in's markers by rule are in run record "Release 1.2.1".
- The plan's section "Bank band" now says where the range lanes are placed and what that costs.

## Release 1.2

Release 1.2 adds `dsc8` beside `dsc`, which stays as released in 1.1.

- `dsc8`: the layout of run dsc8-1, built from commit ab804a3. A clean checkout with an empty build folder at commit
  d131fe4 (run dsc8-2) rebuilt it exactly: its GDS, netlist, SPEF and every view equal dsc8-1's. Its views are in
  views/dsc8/, committed at c6290ed. The recorded whole run ended `SIGNOFF PASS dsc8: 29 passed`, with rebuilt 11
  of 11 and every own check passing, and `signoff run signoff/dsc8.toml --release` ended `SIGNOFF PASS dsc8: 30
  passed; not applicable: frozen, antenna, levels, faults` (run record "Release 1.2").
- `dsc`: route-11, `make -k signoff` from an empty build folder at commit 4068054, gave release 1.1's layout again
  (same GDS and netlist) and every figure of release 1.1, and its `--release` run ended `SIGNOFF PASS dsc: 30
  passed` (run record "Clean build route-11").
- The drc check's seeds were run over `dsc8`'s die as for 1.1; the windows covered and those left are in run record
  "Release 1.2".

## Release 1.1

Release 1.1 is the layout of route-10: flow sources at commit c6855d8, views from 5a3c81d, committed in views/
at 7bf65b2. `signoff run signoff/dsc.toml --release` on it ended `SIGNOFF PASS dsc: 30 passed; not applicable:
frozen, antenna, levels, faults`, and every own check passes with skew judged over every sink (58.1 ps). It
supersedes release 1.0, whose own clock check missed insertion, skew and the fill port spread. Release 1.0's skew
over every sink was not measured, since route-8's database is no longer at hand. The drc check covered 230 of
the 315 windows over twenty seeds (run record "Clean build route-10").

## Release 1.0

Release 1.0 is the layout of route-8 (commit 4be1902; its stages up to the ECO stage ran at 059fadb with the same
inputs), with the views that `make views` built from it. `signoff run signoff/dsc.toml --release` on that database,
in a run of its own after the recorded run, ended:

```
SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Release 1.0 is not signed off as a whole. The own clock tree check misses insertion (414.1 ps against 350), register
skew (108.9 ps against 80) and the fill port spread (25.5 ps against 20), as listed in signoff/pending.
