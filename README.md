# Sabzevar-DSC

Sabzevar-DSC is the inverse-map volume scan converter of a 4D ultrasound SoC. Each copy walks its share of the
display volume's 4x4x4-voxel bricks in Morton order, maps every voxel into the spherical sample volume with a shared
CORDIC and an affine step, caches the sample blocks that a brick needs in eight SRAM banks, and filters each voxel
with a separable 4x4x4 Catmull-Rom kernel. It is hardened as one flat ASAP7 macro, `dsc`, for a 1.0 GHz core clock
at SS, and four copies abut in a row on a fill bus and a configuration ring that pass through every copy.

![Routed dsc (run route-4): eight bank macros in four columns and the weight table in the south strip; clock cells in orange, massed over the tag store in the north](runs/routed.png)

The design is not signed off. It has been routed to GDS at full size (run route-4), repaired on the routed
database by the ECO stage, and a whole `signoff` run on the result ends `SIGNOFF OPEN`: 22 checks pass, and rtl,
drc, slack, clocks and electrical are open (run record "ECO stage on route-4"). signoff/pending lists each miss.
The flow has changed since route-4 (M7 supply straps, register arrays mapped to flip-flops, `scan_en_ring`,
SRAM clock buffers, scan chains grouped by clock gate). Built with it, variant grp routes with no violation
and reads -75.2 ps setup and -91.0 ps hold before the ECO stage, which has not yet run on it (run record
"Clean build route-5"). The RTL is frozen at commit
4374e7f (run record "RTL freeze"): from there an RTL change needs a reason from a report, a review case or a
failing test.

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS | 1.0 GHz | -140.8 ps worst setup slack in mode func after the ECO stage (50 endpoints) | route-4 with ECO, signoff |
| hold at every corner | no negative slack | -6.8 ps at FF after the ECO stage (5 endpoints) | route-4 with ECO, signoff |
| cells | about 50,000 (ceiling 100,000) | 62,309 after synthesis, 74,489 after the ECO stage with hold and clock buffers | route-4 with ECO |
| range lanes N | 4 to 16, nearest 50,000 cells | 4 | run record "Lane count from the first synthesis" |
| resident rate | one voxel every 64/N cycles | 16.0 cycles a voxel at N = 4 | bench run test=workload |
| outline | 1.4:1 at 54% starting utilization | 203.364 x 145.260 um, 55.7% at the floorplan, 61% routed | route-4 |
| routing layers | M1 to M7 signals, M8 and M9 power | routed on M1 to M7, no violation; the deck finds 110 M6 width markers at route-4's supply via stacks, which the M7 straps now replace | route-4 with ECO, signoff drc |
| SLVT share | at most 28% of cells | 0.57% (425 of 74,489 cells) | route-4 with ECO |
| clock insertion and skew | at most 350 ps and 80 ps | 487.2 ps and 139.8 ps among the registers (missed) | route-4 with ECO |
| port register latency, west and east | within 20 ps | 81.4 ps (missed) | route-4 with ECO |
| static IR drop | at most 2% per rail | 1.81% (12.7 mV) | route-4 with ECO, signoff ir |
| power | | 86.3 mW on the resident workload | route-4 with ECO, signoff power |
| Liberty models | SS, TT and FF | built from the routed database; the two-instance comparison agrees within 1.7 ps on every boundary path at each corner | route-4, run record "Two-instance comparison on the routed database" |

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
the placed database. CI runs the same command through `.ci/run`.

Other targets:

| target | what it does |
| --- | --- |
| `make finish` | the flow through clock tree, global and detailed routing, the ECO stage and finish to `6_final.odb` and `6_final.gds` |
| `make eco` | the ECO stage alone: slew, setup and hold repair on the routed database, with extracted parasitics, and an incremental route |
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
- Specification, interface, integration notes and review table (doc/), with the cases of both reviews.
- Reference model and vectors; protocol models of the fill messages and the lookup pipeline.
- Full RTL at N = 4, frozen at 4374e7f. The ten bench runs pass, coverage is 99.6% of lines and 99.3% of
  branches, and mutants pass their bars; the bench passes on the synthesized and the final netlists.
- Constraints for both modes, floorplan, pins, power grid, scan swap and stitch, placement, clock tree with our
  own trunk, SRAM taps and leaf balance, global and detailed routing with no violation, GDS.
- signoff passes design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement,
  macros, grid, routing, power, ir, lvs, corners, parasitics, constrained, exceptions, sdc and goals on route-4
  after the ECO stage.
- Own checks on route-4: scan flush through the nine chains, four-state reset check, Vt mix, pass-through
  latency, floorplan and pin twins pass. After the ECO stage, Vt mix and pass-through pass again, and the
  floorplan check fails because it now wants chain 8 on `scan_en_ring`, which route-4 lacks.

Open (each is a row in signoff/pending):
- Setup after routing. The ECO stage (`make eco`, between detailed routing and finish) repairs slew, setup and
  hold on the routed database and then routes every net again from its guides. On route-4 it brought hold to
  -6.8 ps (5 endpoints) and setup to -140.8 ps (50 endpoints): the worst path runs from the core reset
  synchronizer, clocked 146 ps after the tag store clock gates, to all 128 gate enables, and needs an earlier
  clock or a reset tree of its own. 152 pins are still over the slew limit at SS.
- Clock tree: insertion, register skew and the fill port registers miss their targets after routing.
  signoff's clocks check finds 73 port registers more than 50 ps from the mean and clock pins over 60 ps slew
  at TT. In the current flow the nine SRAM pin buffers hang from one driver at their centre, which clocked
  bank 0 135 ps after its write data registers at global route (variant grp); they need a tree of their own.
- DRC: route-4's stacked supply vias from M5 to M8 leave M6 pads 1.57 um tall (110 markers). The grid now has
  M7 straps instead, and no routed design has it yet.
- rtl: on route-4, 820 next states differ, because its synthesis packed register arrays into wider words.
  Synthesis now maps the arrays to flip-flops first, and the rtl check passes on the new synthesized netlist;
  no routed design has it yet.
- In mode `shift` on route-4, `scan_en` reaches the SE pins of the 496 ring flops of chain 8 through the 1 ns
  clk to ring_clk bound (-670 ps at SS after the ECO stage). Chain 8 now has its own enable, `scan_en_ring`, timed on ring_clk; a
  trial on a copy of the routed database is in the run record "Scan enable of chain 8", and the next flow run
  must confirm it.
- Four mutants survive (a clock gate enable held on, two extra waits in the prefetcher, one busy flag in the
  gather unit); the verification section of the specification gives the reason for each.
