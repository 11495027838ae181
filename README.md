# Sabzevar-DSC

Sabzevar-DSC is the inverse-map volume scan converter of a 4D ultrasound SoC. Each copy walks its share of the
display volume's 4x4x4-voxel bricks in Morton order, maps every voxel into the spherical sample volume with a shared
CORDIC and an affine step, caches the sample blocks that a brick needs in eight SRAM banks, and filters each voxel
with a separable 4x4x4 Catmull-Rom kernel. It is hardened as one flat ASAP7 macro, `dsc`, for a 1.0 GHz core clock
at SS, and four copies abut in a row on a fill bus and a configuration ring that pass through every copy.

![Routed dsc (run route-7): eight bank macros in four columns and the weight table in the south strip; clock cells in orange](runs/routed.png)

The design is not signed off. `make -k signoff` has run from an empty build folder through GDS, the sign-off
command and every own check (run route-7, run record "Clean build route-7"). On its final database signoff
ends `SIGNOFF OPEN`: setup misses by 4.4 ps at one input port path, nine pins are over the slew limit by up to
23 ps, and 114 clock pins are over the clock slew limit at TT. Hold passes at every corner. The own clock tree
check misses insertion (381.4 ps against 350) and the fill port spread (23.0 ps against 20). signoff/pending
lists each miss. The RTL was frozen at commit 4374e7f (run record "RTL freeze"); one change followed, to the
tag store clock gate enables (row R18 of the design review).

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS | 1.0 GHz | -4.4 ps worst setup slack in mode func (7 endpoints, from `vox_ready`); mode shift passes | route-7, signoff |
| hold at every corner | no negative slack | passes in both modes at SS, TT and FF | route-7, signoff |
| cells | about 50,000 (ceiling 100,000) | 62,600 after synthesis | route-7 |
| range lanes N | 4 to 16, nearest 50,000 cells | 4 | run record "Lane count from the first synthesis" |
| resident rate | one voxel every 64/N cycles | 16.0 cycles a voxel at N = 4 | bench run test=workload |
| outline | 1.4:1 at 54% starting utilization | 206.388 x 147.420 um, 54.1% at the floorplan | route-7 |
| routing layers | M1 to M7 signals, M8 and M9 power | routed on M1 to M7, no violation | route-7, signoff drc |
| SLVT share | at most 28% of cells | 0.03% (18 of 64,689 cells) | route-7 |
| clock insertion and skew | at most 350 ps and 80 ps | 381.4 ps (missed) and 76.8 ps among the registers | route-7 |
| port register latency, west and east | within 20 ps | 23.0 ps (missed) | route-7 |
| static IR drop | at most 2% per rail | VDD 1.69%, VSS 1.63% (estimates: the SRAM power is taken from the specification) | route-7, signoff ir |
| power | | 82.0 mW on the resident workload (estimate, typical-only SRAM models) | route-7, signoff power |
| Liberty models | SS, TT and FF | built from the routed database, one corner a session; the two-instance comparison agrees within 2.6 ps on every boundary path at each corner (fill bus within 0.6 ps) | route-7 |

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module a file; `dsc` is the top |
| model/ | bit-exact Python reference model and the generator of the bench vectors |
| tb/ | self-checking testbench and the simulation models of the two SRAM macros |
| tests/cases/ | generated bench vectors, and the bad inputs that the flow checks must reject |
| formal/ | Murphi models of the fill messages and of the lookup pipeline |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | OpenROAD-flow-scripts settings and the floorplan, pin, power grid, scan and placement hooks |
| scripts/ | the project's own flow checks and helpers |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records, the layout pictures and signoff.csv, the figures of the last whole sign-off run as `signoff run --record` writes them |

## Test

```
make test
```

This runs the model's self-check and the vector check, `signoff run signoff/dsc.toml --only lock,design,bench,mutants,coverage`,
synthesis, floorplan and placement of the full design, the placement checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), the floorplan and scan target check, and `signoff run --early` on
the placed database. The function run goes beside the flow at low priority, and the three checks of the placed
database start together, so `make test` runs up to five jobs. CI runs the same command through `.ci/run`, with
`SKIP_REPORT_METRICS=1` so that ORFS writes no stage reports, and builds the same databases as `make signoff`. It took
30 to 32 minutes on a shared machine, down from 42 (run record "CI time").

Other targets:

| target | what it does |
| --- | --- |
| `make finish` | the flow through clock tree, global and detailed routing, the ECO stage and finish to `6_final.odb` and `6_final.gds` |
| `make eco` | the ECO stage alone: slew, setup and hold repair on the routed database, with extracted parasitics, then every net routed again from its guides |
| `make routed-picture` | the layout picture of `6_final.odb` (runs/routed.png) |
| `make signoff` | rebuilds the layout through GDS, runs `signoff run signoff/dsc.toml` and every own check (use `-k`) |
| `make own-checks` | Vt mix, clock insertion, skew and port register latency, pin twins and the three-cycle pass-through on the routed database |
| `make scan-flush` | shift simulation through the nine scan chains of a database |
| `make reset-check` | four-state Icarus run of the RTL: no control output unknown after reset |
| `make views`, `make two-instance` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, pin order, netlist, SPEF, SDC) and the two-copy model comparison |
| `make model` | the Murphi models (needs Debian's `rumur`) |
| `make unit-cells` | cell counts by unit at N = 4, 8 and 16 |
| `make check-flow-cases`, `make own-checks-cases`, `make scan-flush-cases`, `make reset-check-cases`, `make two-instance-case` | feed each own check its bad inputs from tests/cases/, and fail unless each is caught |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from a whole run is
signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with KLayout's module (`$PYTHON_EXE`), Tcl and GNU make.
`make model` needs `rumur` and a C compiler.

## Status

Closed:
- Specification, interface, integration notes and review table (doc/), with the cases of both reviews and the
  change after the RTL freeze.
- Reference model and vectors; protocol models of the fill messages and the lookup pipeline.
- Full RTL at N = 4. The ten bench runs pass, coverage is 99.6% of lines and 99.3% of branches, and mutants pass
  their bars; the bench passes on the synthesized and the final netlists. Three mutants survive (a reset term of
  a filter clock gate enable, and two extra waits in the prefetcher). Over the bench runs, a cycle-by-cycle
  comparison of the ports finds none of them changing a port value that the interface defines (run record
  "Mutant survivors"), and the specification gives the reason for each.
- Constraints for both modes, floorplan, pins, power grid, scan swap and stitch, placement, a clock tree with our
  own trunk, leaf-level clock gates, SRAM taps and leaf balance, global and detailed routing with no violation,
  the ECO stage, GDS.
- `make -k signoff` from an empty build folder through GDS, signoff, the own checks, the views and the
  two-instance comparison (run route-7).
- On route-7, signoff passes every check but slack, electrical and clocks; hold passes at every corner, and the
  static IR drop is 1.69% on VDD and 1.63% on VSS.
- Own checks on route-7: scan flush through the nine chains, four-state reset check, Vt mix, pass-through latency,
  floorplan and pin twins pass, and so does the register skew of the clock tree check. The two-instance comparison agrees within 2.6 ps on every
  boundary path at SS, TT and FF (limit 5).

Open (each is a row in signoff/pending):
- Setup: -4.4 ps at SS on seven paths from `vox_ready` into the output FIFO. The port budget counts from the
  register at the mean clock arrival. The ECO stage timed it against the register that the clock tree stage had
  chosen, and read +13.0 ps, while signoff finds that register again on its own extraction.
- Slew: nine pins over 320 ps at SS, up to 343 ps. The ECO stage repairs slew to 288 ps on estimated wires, and
  these nets came out longer after its reroute.
- Clock slew: 114 of 12,888 clock pins over 60 ps at TT, up to 85.9 ps, in the ring registers and behind tag store
  gates, where a gate drives up to 20 registers.
- Clock tree: insertion 381.4 ps (350) and fill port registers 23.0 ps apart (20). The root stage takes about
  68 ps behind the two-buffer trunk, and a gate-level leaf 40 to 75 ps.
- CI takes about 30 minutes against the aim of 20; global placement alone is 7 to 11 of them (run record "CI
  time").
- Release 1.0 has not been made, since signoff is open.
