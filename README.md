# Sneezeweed-LTL

Sneezeweed-LTL is the link transport layer for eight ports of a GPU fabric
switch. Each port packs 128-bit crossbar slots into 256-byte flits with
sequence numbers, acknowledges and a CRC-32, keeps a 32-flit retry window for
replay on a NAK or a timeout, and unpacks received flits back to the crossbar
against credits on four virtual channels. The design is in ASAP7 at a
1.0625 GHz core clock: eight copies of the hardened partition `ltl_port` and a
top `ltl_top` with the 16 window SRAMs, the multicast fork and the management
decoder.

![Routed partition ltl_port](runs/ltl_port/nak_up_layout.png)

## Targets and results

Figures are from the runs named beside them; the runs table is
[runs/runs.csv](runs/runs.csv). The partition's figures are of its layout on
the RTL of cd8b624 (flow of 23ee5d0, from an empty build folder at eight
threads), its own checks and its whole `signoff run --record` on 23ee5d0
(SIGNOFF PASS, recorded in runs/signoff.csv): see [the NAK on UP
record](runs/nak_up.rst). The top's rows marked "on the partition of cd8b624" are of the top built on
these views through its ECO and its whole `signoff run --record` on 9ccd52b
(SIGNOFF OPEN); the others are of the third build on the epoch settle
partition (RTL of d5fc05c; [the epoch settle record](runs/epoch_settle.rst))
and of the seventh route (partition RTL of c23b4ce, superseded; [the seventh
route record](runs/ltl_top/seventh_route.rst)). Bench figures are from the
partition's whole sign-off, and coverage and mutant figures from the function
runs of both levels on cd8b624.

| target | specification | measured | run |
|---|---|---|---|
| line rate, lowest port and direction | at least 106.0 Gb/s | 106.23 Gb/s | bench `workload` |
| payload rate, lowest port | at least 92.0 Gb/s | 92.94 Gb/s | bench `workload` |
| one VC alone, multicast alone | full payload rate | 92.93 and 92.93 Gb/s | bench `onevc`, `mcast` |
| coverage | 90% of lines and branches | 100% at both levels | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 | partition 28 and 17, top 30 and 20 | `signoff run --only mutants` |
| partition cells | 26,000 planned, 52,000 ceiling | 31,026 at synthesis, 37,110 placed | `make port-final`, `signoff run` (placement) |
| partition outline | 4:1, 56% at the start, frozen at 10,100 um2 | 200.88 x 50.22 um (10,088 um2), 56.10% | `make own-utilization-port` |
| partition setup and hold, extracted | slack at least 0 | setup +8.9 ps at SS, hold +2.4 ps at FF, both modes | `signoff run --record` whole |
| scan_en in shift, partition | 40% of the period | timed in shift: setup met, hold +2.4 ps at FF over all endpoints | `signoff run` (slack) |
| TX FIFO pointer crossings | within the pacing's 415 ps at depth 6 | 200 ps each: +32.9 ps at SS; depth 4 open | `signoff run` (slack), `make own-cdc` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (26 checks pass, gatesim included, and the record written) | `signoff run --record` whole |
| partition IR drop | its 0.5% share of 3% | 0.41% (2.84 mV), power 13.57 mW | `signoff run` (ir) |
| partition clock insertion | latest flop within 275 ps of its pin | core 228.4, tx 90.2, rx 166.6 ps | `make own-clock-tree-port` |
| partition skew | core 35 ps, tx and rx 80 ps | 30.1, 9.0, 17.7 ps | `make own-clock-tree-port` |
| hold buffers, partition | under 8% of cell area | 7.19% (4,609) | `make own-cell-shares-port` |
| SLVT cells, partition | at most 25% | 3.44% | `make own-cell-shares-port` |
| scan shift, partition | every chain flushes | 6 of 6 chains (8,773 stages) | `make own-scan-port` |
| TX FIFO read count | no read lost when two Gray steps meet one sample | 6,400 of 6,400 reads at depths 4 and 6, bit 0 of the pointer 400 ps late | `make own-cdc` |
| top outline | 4:1, 52% at the start, channels at most 10 um, frozen at 207,800 um2 | 911.52 x 227.88 um (207,718 um2), 52.0%, 9.99 um | `make top-floorplan` |
| top setup at placement | within about 5% (-47 ps) | on the partition of cd8b624: -34.5 ps, 90 endpoints (TNS -1129.0 ps); epoch settle partition: -95.0 ps, 42 endpoints (miss) | `make top-place` |
| top setup after the clock tree | slack at least 0 | on the partition of cd8b624: -42.5 ps, hold -9.18 ps (miss; later stages repair); epoch settle partition: -59.3 ps, hold +10.0 ps | `make top-cts` |
| top global route | no overflow | on the partition of cd8b624: 0; epoch settle partition: 0; seventh route: 0, with keep-outs beside the M7 straps and at the partitions' side edges (third route 6,756) | `make top-grt` |
| top setup and hold before detailed routing | slack at least 0 | on the partition of cd8b624: setup -60.1 ps, hold -15.4 ps at global-route parasitics before the route stage's repair, setup 0 and hold -3.22 ps (`u_port0/xbi_valid`) after it, with 1,245 hold buffers (miss); epoch settle partition: -6.15 ps and +14.4 ps after the repair, with 11 hold buffers (miss); seventh route: -10.6 and -16.9 ps (closed by the ECO stage) | `make top-route` |
| top partition clock pins | 320 ps (split of the 595 ps) | on the partition of cd8b624 (after the ECO, sign-off on 9ccd52b): latest 310.0 ps (317.7 ps flat); seventh route: latest 313.2 ps (318.6 ps flat) | `make own-clock-tree-top` |
| top clock skew | 65 ps share at the top (100 ps flat) | on the partition of cd8b624 (after the ECO, sign-off on 9ccd52b): 53.7 ps over 4,614 registers and the 8 partitions; seventh route: 62.1 ps | `make own-clock-tree-top` |
| top detailed route | no violation, within M7 | on the partition of cd8b624: 6 violations against the partitions' edges after 20 passes, 6 after the ECO's first round, 7 in the router's report after the second round's route (M2 shorts and an M6 spacing against the obstructions at the partitions' edges, the keep-outs then taken out); sign-off's routing, lvs and drc checks pass; epoch settle partition (third build): an M6 short at u_port3's east edge after the second round (miss) | `make top-final`, `make top-eco`, `signoff run` (routing) |
| top setup and hold, routed | slack at least 0 | on the partition of cd8b624 (after the ECO, sign-off on 9ccd52b): setup +5.95 ps at SS, hold +3.53 ps at FF (+14.7 at SS), both modes (slack check passes, 36 of 36 items); seventh route after the ECO: setup +14.0 ps at SS, hold +7.6 ps at FF | `signoff run --record` whole |
| top ECO at sign-off's extraction | slack at least 0, no slew over 0.32 ns, flat hold met | on the partition of cd8b624: first round setup met, hold -5.55 to +5.02 ps with 19 hold buffers and 8 slew buffers; second round (views 10% early) hold -9.36 to +6.25 ps with 194 hold buffers, then 147 buffers on 80 nets for slew, one net left within 5% of the limit, setup +1.95 ps; epoch settle partition (third build): second round 274 hold buffers, 2 pins over the slew limit after it (miss); seventh route: flat hold -1.1 to +2.5 ps at FF after its third round | `make top-eco` |
| top IR drop | its 2.5% share of 3% | on the partition of cd8b624 (after the ECO, sign-off on 9ccd52b): 1.37% on VDD (9.56 mV), 1.80% on VSS (12.6 mV); seventh route: 1.95% (13.7 mV) | `signoff run` (ir) |
| top sign-off | SIGNOFF PASS | on the partition of cd8b624 (after the ECO, sign-off on 9ccd52b): SIGNOFF OPEN, 26 checks pass (routing, lvs, drc, slack, ir, levels, gatesim and mutants among them); open on their pending rows: electrical (one pin 0.7 ps over the slew limit at FF) and sdc (port 0's shift windows against core_clk's mean, 'tool:' rows); power 275.1 mW. Epoch settle partition (093d477): not passed; seventh route: SIGNOFF PASS | `signoff run --record` whole |
| shift-mode port windows, top | 40% of the 10 ns period from the mean clock arrival | on the partition of cd8b624 (after the ECO, sign-off on 9ccd52b): own check 2,683 of 4,827 port delays short of [0, 4] ns, core_clk's by 11.8 ps (miss), where sign-off's sdc check passes every core_clk delay; sign-off judges port 0's transmit ports against core_clk's mean (0.4639 ns; 'tool:' rows) | `make own-port-windows` |
| flat insertion and skew | 595 ps, 100 ps | on the partition of cd8b624 (after the ECO, sign-off on 9ccd52b): 513.1 ps, 69.1 ps; seventh route: 514.5 ps, 62.1 ps | `make own-clock-tree-flat` |
| flat timing | slack at least 0, within the views' error of sign-off | on the partition of cd8b624 (after the ECO, sign-off on 9ccd52b): setup +7.5 ps and hold +14.7 ps at SS, hold -1.7 ps at FF on 1 core_clk endpoint in both modes (miss; every other clock and corner passes); seventh route: setup +15.1 ps, hold +2.5 ps at FF | `make own-flat-timing` |
| skew schedule | SRAM lead of 80 ps within 15 ps | on the partition of cd8b624 (after the ECO, sign-off on 9ccd52b): worst -64.4 ps (`u_win5_1`), 15.6 ps off (miss); seventh route: worst -68.1 ps, 11.9 ps off | `make own-skew-schedule` |
| hold buffers, top | under 10% of cell area | on the partition of cd8b624 (after the ECO, sign-off on 9ccd52b): 8.41% (4,528); seventh route: 7.69% (4,077) | `make own-cell-shares-top` |
| SLVT cells, top | at most 25% | on the partition of cd8b624 (after the ECO, sign-off on 9ccd52b): 1.02%; seventh route: 1.04% | `make own-cell-shares-top` |
| four-state reset simulation | no control output unknown | 0 unknown of 51 | `make own-xreset` |
| scan shift, top | every chain flushes | on the partition of cd8b624 (after the ECO, sign-off on 9ccd52b): 52 of 52 chains (74,798 stages); seventh route: 52 of 52 chains (74,622 stages) | `make own-scan-top` |

## Status

The partition is signed off on the RTL of cd8b624, which sends the NAK for a
data flit ahead of sequence that brings a port UP from INIT (Design review,
T8; the errors runs fail on the RTL of c912262 and pass on cd8b624). Its
layout from an empty build folder ran through its flow, ECO and hand-off views
in 1 h 47 min; its whole `signoff run --record` gave SIGNOFF PASS (setup
+8.9 ps at SS, hold +2.4 ps at FF, both modes), and its own checks pass
([the NAK on UP record](runs/nak_up.rst)).

The top is not signed off. It has been built on these views through its ECO's
two rounds (`make top-eco`, with the keep-outs kept until the last round's
route and the hold round's slew repair), and its whole `signoff run --record`
on a clean clone of 9ccd52b gave SIGNOFF OPEN: 26 checks pass, routing, lvs,
drc, levels, slack (setup +5.95 ps at SS, hold +3.53 ps at FF, both modes), ir
(1.37% on VDD, 1.80% on VSS), gatesim and mutants among them, and two are open
on their pending rows:

- electrical: `u_mgmt.answer_data[147]$_DFF_P_/SE` reads 0.3207 ns at FF in both
  modes against 0.32 ns, on the scan-enable net `net18225` (33 loads, one a
  partition pin), which the hold round's slew repair leaves as it is because
  it splits no net with a load on a block. The M6 short and the two slew pins
  of the earlier sign-off (093d477) are gone.
- sdc in shift mode: sign-off still judges port 0's transmit ports against
  core_clk's mean arrival (0.4639 ns at SS after the ECO, 0.4146 ns before it), since p0_tx_clk reaches no register of the top, only its partition, and
  `at_mean_arrival` then gives no reference pin; ports 1 to 7, and port 0 in
  func mode, pass with the same constraint form. These stay 'tool:' rows. The
  own check that stood in for them, `make own-port-windows`, now fails on the
  ECO's database: 2,683 of 4,827 delays short, core_clk's by 11.8 ps, where
  sign-off's own sdc check passes every core_clk delay against the same mean
  (0.4639 ns). The difference has not been traced, so no own check stands in
  for the two items at present.

The own checks on the ECO's database: the top's clock tree (partition pins
310.0 ps, skew 53.7 ps), flat insertion and skew (513.1 ps, 69.1 ps), cell
shares (hold buffers 8.41%, SLVT 1.02%) and utilization pass; the skew
schedule misses (worst SRAM lead -64.4 ps, 15.6 ps off against 15); flat
timing misses hold at FF by 1.7 ps on one core_clk endpoint in both modes and
passes every other clock and corner; scan shift of the top passes (52 of 52
chains).

`signoff/pending` lists these items with their figures, and also
`PCS_FIFO_DEPTH` 4 (Open, below). The ECO stages of both levels
choose their edits from the database they are given, so the new layout leaves
no ECO or metal-change script behind.

RTL freeze is declared at commit a59b606: the partition's RTL as of 0204ad7, with
an outline of 200.88 x 50.22 um (10,088 um2), which the limits hold as a goal.
Later RTL changes need a reason from a report, a review or a failing test. Five
have been made: the top's multicast fork split into a central queue and a queue
per column (75eff43), `mc_ready` falling with `link_up` (c23b4ce), the link
repairs (ac698c6), the settle after epoch reuse (d5fc05c) and the NAK for a
data flit ahead of sequence that brings a port UP (cd8b624). All are in the
Design review's tables.

Closed: the specification, interface and review tables; the protocol models,
with epoch reuse by a core reset and by wrap, also while old flits are on the
line; the reference model; the RTL of both levels; the bench, with 100% line
and branch coverage at both levels; the partition on the RTL of cd8b624
through GDS, its ECO stage, hand-off views and sign-off, and its clock
insertion and skew, hold-buffer and SLVT shares, scan and the read count;
four-state reset; the Integration notes.

Open:

- The top on the partition of cd8b624: the slew pin on `net18225` (an ECO that splits it), the skew
  schedule's 15.6 ps, flat hold at FF (-1.7 ps), own-port-windows' 11.8 ps,
  and the hand-off. `make signoff` has not run whole as one command
  since the customer's report on 58cf63d; its parts ran as described above. From an empty build folder the partition takes about
  1 h 50 min to its views, the top about 2 h 30 min to the end of its flow, the
  ECO's two rounds about 2 h and the top's sign-off about 51 min.
- `PCS_FIFO_DEPTH` 4, accepted by the specification but not built, does not hold
  line rate with the pointer flops' clock-to-output at SS (listed in
  `signoff/pending`; Partition, Pacing of the transmit FIFO).
- The settle's bound rests on TIMEOUT exceeding the round trip, which the
  message model assumes and cannot show, and the bench cannot reset one end of
  a pair alone (Protocol models; Verification, What is not checked).
- The bench's twelve runs took 38.4 s in the partition's recorded sign-off,
  and 41 to 51 s in earlier runs on a loaded machine, against 40 s allowed.
- `eco_repair.tcl` reads the constraints twice in one session and repeats
  helpers of `clock_rebalance.tcl`; the first ECO round left one hold endpoint
  to the second on the seventh route.
- The scan_en hold repair stands in both levels' `repair_cts.tcl` as the same
  six lines. One shared file would serve both, but a change of either file
  reruns that level from its clock tree.
- Mutant survivors are listed with their reasons in the Verification document,
  and the bench's weaknesses under What is not checked there.
- Runs across checkout folders: the partition built in a second clone of
  18a36ee repeated its databases exactly through detailed placement; later
  stages, and the top, were not compared across folders.
- The partition's hold margin at FF is +2.4 ps; flat timing has read hold
  inside a block 4 to 6 ps worse than the block alone, so the top's flat check
  may find it short.

## Release

Release 1.0 has not been made: the top is not signed off on the partition of
cd8b624. The views that `signoff run --release` and `make handoff`
gave at commit 078aa75 are of the earlier partition RTL and are superseded.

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
| `make signoff` | every level from a clean checkout, then signoff and the own checks; with `-j 2` the partition's sign-off runs beside the top's flow |

Build outputs go to `build/`.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off; where it judges wrongly, the item stands in
`signoff/pending` with a reason that starts with 'tool:', and an own check
stands in for it), OpenROAD with OpenROAD-flow-scripts and its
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
