# Sabzevar-DSC

Sabzevar-DSC is the inverse-map volume scan converter of a 4D ultrasound SoC. Each copy walks its share of the
display volume's 4x4x4-voxel bricks in Morton order, maps every voxel into the spherical sample volume with a shared
CORDIC and an affine step, caches the sample blocks that a brick needs in eight SRAM banks, and filters each voxel
with a separable 4x4x4 Catmull-Rom kernel. It is hardened as one flat ASAP7 macro, `dsc`, for a 1.0 GHz core clock
at SS, and four copies abut in a row on a fill bus and a configuration ring that pass through every copy.

![Routed dsc (run route-6): eight bank macros in four columns and the weight table in the south strip; clock cells in orange, massed over the tag store in the north](runs/routed.png)

The design is not signed off. `make -k signoff` has run from a clean checkout through GDS, the sign-off command
and every own check (run route-6, run record "Clean build route-6"). On its final database, signoff ends
`SIGNOFF OPEN`, with 23 checks passing and ir, slack, clocks and electrical open: setup misses by 18.3 ps at six tag store clock gate enables, hold by 0.3 ps at one scan input,
three pins are over the slew limit by up to 9 ps, 13 clock pins over the clock slew limit at TT, and the
static drop on VSS is 2.41% against 2%. The own clock tree check misses insertion, skew and the fill port
spread. signoff/pending lists each miss. The RTL is frozen at commit
4374e7f (run record "RTL freeze"): from there an RTL change needs a reason from a report, a review case or a
failing test.

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS | 1.0 GHz | -18.3 ps worst setup slack in mode func after the ECO stage (6 endpoints, tag store clock gate enables); mode shift passes | route-6, signoff |
| hold at every corner | no negative slack | -0.3 ps at FF after the ECO stage (1 endpoint) | route-6, signoff |
| cells | about 50,000 (ceiling 100,000) | 62,357 after synthesis, 67,213 logic cells after the ECO stage with hold and clock buffers | route-6 |
| range lanes N | 4 to 16, nearest 50,000 cells | 4 | run record "Lane count from the first synthesis" |
| resident rate | one voxel every 64/N cycles | 16.0 cycles a voxel at N = 4 | bench run test=workload |
| outline | 1.4:1 at 54% starting utilization | 203.364 x 145.260 um, 55.8% at the floorplan, 59% routed | route-6 |
| routing layers | M1 to M7 signals, M8 and M9 power | routed on M1 to M7, no violation; signoff's DRC passes | route-6, signoff drc |
| SLVT share | at most 28% of cells | 0.65% (435 of 67,213 cells) | route-6 |
| clock insertion and skew | at most 350 ps and 80 ps | 486.7 ps and 91.8 ps among the registers (missed) | route-6 |
| port register latency, west and east | within 20 ps | 26.5 ps (missed) | route-6 |
| static IR drop | at most 2% per rail | VDD 1.78%, VSS 2.41% (missed) | route-6, signoff ir |
| power | | 85.5 mW on the resident workload | route-6, signoff power |
| Liberty models | SS, TT and FF | built from the routed database, one corner a session; the two-instance comparison agrees within 4.6 ps on every boundary path at each corner | route-6 database, views of this commit |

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
- Specification, interface, integration notes and review table (doc/), with the cases of both reviews.
- Reference model and vectors; protocol models of the fill messages and the lookup pipeline.
- Full RTL at N = 4, frozen at 4374e7f. The ten bench runs pass, coverage is 99.6% of lines and 99.3% of
  branches, and mutants pass their bars; the bench passes on the synthesized and the final netlists.
  Three mutants survive (a reset term of a filter clock gate enable, and two extra waits in the prefetcher).
  Over the bench runs, a cycle-by-cycle comparison of the ports finds none of them changing a port value that
  the interface defines (run record "Mutant survivors"), and the specification gives the reason for each.
- Constraints for both modes, floorplan, pins, power grid, scan swap and stitch, placement, clock tree with our
  own trunk, SRAM taps and leaf balance, global and detailed routing with no violation, the ECO stage, GDS.
- `make -k signoff` from a clean checkout through GDS, signoff, the own checks, the views and the two-instance
  comparison (run route-6).
- signoff passes design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement,
  macros, grid, routing, power, lvs, corners, parasitics, constrained, exceptions, sdc, drc, rtl and goals
  on route-6.
- Own checks on route-6: scan flush through the nine chains, four-state reset check, Vt mix, pass-through
  latency, floorplan and pin twins pass. The clock tree check and the two-instance comparison miss (below).

Open (each is a row in signoff/pending):
- Setup: -18.3 ps at SS at six tag store clock gate enables. The gates are clocked at 293 ps and the tag
  compare registers at 446 ps, so the compare and its enable buffers (46 and 57 loads) have 850 ps. This needs
  a later gate clock, an earlier compare register or an enable register, not more repair.
- Hold: -0.3 ps at FF at one scan input. The ECO stage repaired it to its 5 ps margin on estimated parasitics,
  and its full reroute took the rest. The stage now repairs hold to 10 ps, and slew and capacitance 10% below
  their limits (run record "ECO stage margins and a reroute of the changed nets"); no whole run has used it yet.
- Slew: three pins over 320 ps at SS, up to 329.2 ps; 13 clock pins over 60 ps at TT, up to 69.8 ps.
- Static IR drop on VSS: 2.41%, rising towards the east edge; VDD reads 1.78%. Route-4's grid, with stacked
  vias from M5 to M8 in place of the M7 straps, read 1.81%. The cause is not yet traced.
- Clock tree: insertion 486.7 ps (350), register skew 91.8 ps (80) and fill port registers 26.5 ps apart (20).
- Two-instance comparison: on route-6's database, with the views of this commit, every boundary path agrees
  within 4.6 ps (fill bits within 2.7 ps, ring rows up to 4.6 ps at SS). The port register move of this commit
  (output buffers and inverters go with the register) has not yet been through a full run.
