# Sneezeweed-LTL

Sneezeweed-LTL is the link transport layer for eight ports of a GPU fabric
switch. Each port packs 128-bit crossbar slots into 256-byte flits with
sequence numbers, acknowledges and a CRC-32, keeps a 32-flit retry window for
replay on a NAK or a timeout, and unpacks received flits back to the crossbar
against credits on four virtual channels. The design is in ASAP7 at a
1.0625 GHz core clock: eight copies of the hardened partition `ltl_port` and a
top `ltl_top` with the 16 window SRAMs, the multicast fork and the management
decoder.

![Routed top](runs/ltl_top/ltl_top_routed.png)

## Targets and results

Figures are from the runs named beside them; the runs table is
[runs/runs.csv](runs/runs.csv). The partition's figures come from the second
clean build's layout (RTL of c23b4ce, flow of 0c379cc: the clock tree's hold
repair with the kit's delay cells and the ECO's slew step, at eight threads), its
own checks and its whole `signoff run --record` (SIGNOFF PASS, recorded in
runs/signoff.csv): see [the clean builds record](runs/clean_build.rst). The top's figures come from its seventh route (top RTL c23b4ce, the fourth
route's placement, clock tree onward with the flow of 18ae728 on the partition's
final views of the earlier partition layout, that of [the crossbar budget
record](runs/ltl_port/crossbar_budget.rst), at eight threads) and its ECO stage in three rounds (the slew step
of 8656000, the hold round of dac4a98 and a hold round with the partition's views
taken early by their error), from the whole `signoff run
signoff/ltl_top.toml --record -j 10` on that database (SIGNOFF PASS, figures in
runs/signoff.csv) and from the top's and flat own checks on it: see [the seventh
route record](runs/ltl_top/seventh_route.rst). Earlier routes are in the
[sixth](runs/ltl_top/sixth_route.rst), [fifth](runs/ltl_top/fifth_route.rst),
[fourth](runs/ltl_top/fourth_route.rst) and [third](runs/ltl_top/third_route.rst)
route records and [the partition edges record](runs/ltl_top/partition_edges.rst).
Bench, coverage and mutant figures are from those whole runs of both levels on
the RTL of c23b4ce, the partition's with the bench of 0c379cc (whose one-VC run
also starts bursts while the sender is busy) and the top's with that of 21aad6e.

| target | specification | measured | run |
|---|---|---|---|
| line rate, lowest port and direction | at least 106.0 Gb/s | 106.23 Gb/s | bench `workload` |
| payload rate, lowest port | at least 92.0 Gb/s | 92.95 Gb/s | bench `workload` |
| one VC alone, multicast alone | full payload rate | 92.97 and 92.95 Gb/s | bench `onevc`, `mcast` |
| coverage | 90% of lines and branches | 100% at both levels | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 | partition 28 and 17, top 30 and 20 | `signoff run --only mutants` |
| partition cells | 26,000 planned, 52,000 ceiling | 30,706 at synthesis, 37,057 placed | `make port-final`, `signoff run` (placement) |
| partition outline | 4:1, 56% at the start, frozen at 10,100 um2 | 200.88 x 50.22 um (10,088 um2), 55.83% | `make own-utilization-port` |
| partition setup and hold, extracted | slack at least 0 | setup +9.1 ps at SS, hold +1.8 ps at FF | `signoff run --record` whole |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (26 checks pass, gatesim included, and the record written) | `signoff run --record` whole |
| partition IR drop | its 0.5% share of 3% | 0.39% (2.75 mV) | `signoff run` (ir) |
| partition clock insertion | latest flop within 275 ps of its pin | core 230.2, tx 87.5, rx 167.5 ps | `make own-clock-tree-port` |
| partition skew | core 35 ps, tx and rx 80 ps | 30.2, 7.5, 20.0 ps | `make own-clock-tree-port` |
| hold buffers, partition | under 8% of cell area | 7.70% (4,889) | `make own-cell-shares-port` |
| SLVT cells, partition | at most 25% | 3.46% | `make own-cell-shares-port` |
| scan shift, partition | every chain flushes | 6 of 6 chains (8,751 stages) | `make own-scan-port` |
| top outline | 4:1, 52% at the start, channels at most 10 um, frozen at 207,800 um2 | 911.52 x 227.88 um (207,718 um2), 52.0%, 9.99 um | `make top-floorplan` |
| top setup at placement | within about 5% (-47 ps) | fourth route's placement, kept by the fifth to seventh routes: core_clk -111.9 ps, 43 endpoints (miss; the routed top passes setup) | `make top-place` |
| top setup after the clock tree | slack at least 0 | fifth route's tree: -59.0 ps, hold +4.1 ps (miss; the seventh route built its tree again) | `make top-cts` |
| top global route | no overflow | seventh route: 0, with keep-outs beside the M7 straps and at the partitions' side edges (third route 6,756) | `make top-grt` |
| top setup and hold before detailed routing | slack at least 0 | seventh route: setup -10.6 ps, hold -16.9 ps at global-route parasitics (miss; closed by the ECO stage) | `make top-route` |
| top partition clock pins | 320 ps (split of the 595 ps) | seventh route: latest 313.2 ps (318.6 ps flat) | `make own-clock-tree-top` |
| top clock skew | 65 ps share at the top (100 ps flat) | seventh route: 62.1 ps over 4,614 registers and the 8 partitions | `make own-clock-tree-top` |
| top detailed route | no violation, within M7 | seventh route: within M7; 5 violations, all in the edge keep-outs, then 0 after each later ECO round; sign-off's routing check passes | `make top-final`, `make top-eco`, `signoff run` (routing) |
| top setup and hold, routed | slack at least 0 | seventh route after the ECO: setup +14.0 ps at SS, hold +7.6 ps at FF (+22.4 at SS, +14.3 at TT), both modes | `signoff run --record` whole |
| top ECO at sign-off's extraction | slack at least 0, no slew over 0.32 ns, flat hold met | first round: setup -8.4 to +13.9 ps, 148 hold buffers, 2 slew nets split; second round (hold alone): -4.6 to +7.5 ps at FF; third (views 10% early): flat hold -1.1 to +2.5 ps at FF | `make top-eco` |
| top IR drop | its 2.5% share of 3% | seventh route: 1.95% (13.7 mV), power 285.3 mW | `signoff run` (ir) |
| top sign-off | SIGNOFF PASS | seventh route: SIGNOFF PASS, 29 checks pass (slack, electrical, routing, lvs, drc, ir, levels, gatesim and mutants among them) | `signoff run --record` whole |
| flat insertion and skew | 595 ps, 100 ps | seventh route: 514.5 ps, 62.1 ps | `make own-clock-tree-flat` |
| flat timing | slack at least 0, within the views' error of sign-off | seventh route: setup +15.1 ps and hold +12.1 ps at SS, hold +2.5 ps at FF, shift hold +5.7 ps at FF | `make own-flat-timing` |
| skew schedule | SRAM lead of 80 ps within 15 ps | seventh route: worst -68.1 ps (`u_win0_1`), 11.9 ps off | `make own-skew-schedule` |
| hold buffers, top | under 10% of cell area | seventh route: 7.69% (4,077) | `make own-cell-shares-top` |
| SLVT cells, top | at most 25% | seventh route: 1.04% | `make own-cell-shares-top` |
| four-state reset simulation | no control output unknown | 0 unknown of 51 | `make own-xreset` |
| scan shift, top | every chain flushes | seventh route: 52 of 52 chains (74,622 stages) | `make own-scan-top` |

## Status

Both levels give SIGNOFF PASS, and every own check passes, on the databases that
the table gives. The partition of the second clean build passed its whole
`signoff run --record` (26 checks and the record) and all its own checks, with
hold buffers at 7.70%. The top's seventh route, on the earlier partition layout,
passed its whole `signoff run` (29 checks) after its three-round ECO stage, with
the skew schedule met, hold buffers at 7.69% and flat timing met at every corner
and mode. `signoff/pending` is empty. The release waits for the clean `make
signoff` to finish its top (see [the clean builds record](runs/clean_build.rst)).

The first clean build (57ee7ed) gave a new partition layout from the same
netlist, with SIGNOFF PASS but hold buffers at 8.00% against under 8%. Hold
repair had BUFx2 alone, since the platform's `*xp*` dont-use pattern bars the
kit's delay cells, so the partition's clock-tree repair now may use `HB1xp67` to
`HB4xp67` (9c70415: 7.70%). The second clean build then failed sign-off's slew
limit by 0.5 ps on one net, so the partition's ECO gained a slew step (0c379cc:
the driver becomes its LVT twin). The second build went on from its routed
partition at 0c379cc, with every later stage redone: the partition then passed,
and its top placed at -16.2 ps (3 endpoints), within the placement target that
the fourth route's placement (-111.9 ps, below) missed. The first build's top
had placed at -32.4 ps.

RTL freeze is declared at commit a59b606: the partition's RTL as of 0204ad7, with
an outline of 200.88 x 50.22 um (10,088 um2), which the limits hold as a goal.
Later RTL changes need a reason from a report, a review or a failing test. Two
have been made. The top's multicast fork was split into a central queue and a
queue per column (75eff43), because its pop loop crossed the die twice in a
cycle. The review of that split found that a port could take a multicast slot
in the first cycle of its link reset, so `mc_ready` now falls with `link_up`
and each column removes a port on `link_up` itself (c23b4ce). Both are in the
Design review's table, and the partition was hardened and signed off again.

Closed: the specification, interface and review table; the protocol models; the
reference model; the RTL of both levels; the bench, with 100% line and branch
coverage at both levels; the partition through GDS and sign-off at the 520 ps
crossbar budget; the partition's timing views with their arcs corrected against
flat timing; the top through GDS, its ECO stage and sign-off (setup, hold, slew,
routing within M7, LVS, DRC, IR drop 1.95%); the skew schedule; clock insertion
and skew at both levels and flat; flat timing; hold-buffer and SLVT shares; scan
at both levels; four-state reset; the hand-off target (`make handoff`) and the
Integration notes.

Open:

- The clean `make signoff` has not finished its top, so the README's table has
  not been compared with one. The top's figures come from stage-by-stage runs in
  one build folder on the earlier partition layout; the ECO rounds of the
  seventh route were run by hand with the stage's commands (run record "ltl_top:
  seventh route"). The top's figures in runs/signoff.csv are the seventh
  route's.
- Top setup after placement: -111.9 ps against about -47 ps on the fourth route's
  placement, which the later routes kept. The routed top passes setup.
- `eco_repair.tcl` reads the constraints twice in one session, and the first
  ECO round left one hold endpoint to the second; reading them after both
  corners' extraction did not change that (run record "ltl_top: seventh route").
  It also repeats helpers of `clock_rebalance.tcl`.
- Mutant survivors are listed with their reasons in the Verification document.
  The window flag mutant of `ltl_retry` is caught by the one-VC run's burst
  intake check, now also with bursts that start while the sender is busy.
- Runs may not repeat across checkout folders. Two clean builds in one folder
  gave the same partition stage by stage, while the signed-off layout, built in
  another folder from a netlist that differed only in its source-path
  attributes, parted from them at the repair after placement. The folder is the
  likely cause; no run has tested it.

## Release

Release 1.0 has not been made. The clean `make signoff` that the README's table
must match has not finished its top, and the release waits for it. On the
earlier partition layout and the seventh route, `signoff run --release` passed at
both levels (commit 078aa75: the top with 30 checks, the partition with 28), and
`make handoff` wrote their views (GDS, LEF, Liberty and SPEF per corner,
netlists, stand-alone SDC per mode and corner with timing reports, every check
met) into `build/handoff`. The partition's recorded figures are now the clean
build's, so those views are superseded once its top is signed off.

## Building and testing

The test command, run on every landing by `.ci/run`, is

    make test

It runs `signoff lock`; `signoff run --only lock,design,bench,coverage,mutants`
for both levels; the partition's flow through global placement with its
constraint, macro and supply checks; `signoff run --early` on the placed partition
and on the synthesized top; the floorplan and scan check; and the reference model's
tests. The two function runs and the flow's checks run side by side (`make -j 3`).

Other targets:

| target | what it does |
|---|---|
| `make bench` | every bench run through signoff |
| `make bench-depths` | the workload at `PCS_FIFO_DEPTH` 4 and 8 |
| `make model` | the Murphi models of the link protocol and the transmit pipeline (outside CI, needs rumur) |
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-views` | the partition through each stage and its hand-off views |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-views` | the top through each stage, on the partition's hand-off views, its ECO stage and its hand-off views |
| `make top-power-sources` | the top's feed points into the sign-off configuration |
| `make handoff` | the hand-off views of both levels, stand-alone constraints and timing reports, into `build/handoff` |
| `make own-checks`, `make own-selftest` | the project's own checks and their failing inputs |
| `make signoff` | every level from a clean checkout, then signoff and the own checks |

Build outputs go to `build/`.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts and its
ASAP7 platform, Yosys with the slang front end, Verilator, Icarus Verilog,
KLayout, Python 3, and rumur (from Debian) for the protocol models.

## Documents

| document | contents |
|---|---|
| [Specification](doc/specification.rst) | levels, units, clocks, modes, budgets, skew schedule, power, sizes |
| [Interface](doc/interface.rst) | ports, flit format, link protocol, registers, resets, ordering rules |
| [Partition](doc/partition.rst) | the partition's microarchitecture |
| [Top](doc/top.rst) | the top's microarchitecture |
| [Floorplan](doc/floorplan.rst) | derivation of the top's floorplan |
| [Integration notes](doc/integration.rst) | pins, clocks, resets, scan, power and budgets for the chip |
| [Design review](doc/design_review.rst) | faults found in the plan and their covers |
| [Protocol models](doc/model.rst) | the Murphi models and what they found |
| [Verification](doc/verification.rst) | the bench runs and their results |
| [Own checks](doc/checks.rst) | what the project's own scripts measure |
| [Runs](runs/) | the runs table and the records of deciding runs |
