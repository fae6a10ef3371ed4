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
[runs/runs.csv](runs/runs.csv). The partition's figures come from its layout
hardened at the 520 ps crossbar budget (8490f01) with a 20% slew margin at global
routing (927fbde) on the RTL of c23b4ce (`make port-final` with its ECO stage, at
eight threads), its own checks on that layout and its whole `signoff run
--record` (recorded in runs/signoff.csv at 090fb2c): see [its
record](runs/ltl_port/crossbar_budget.rst). The top's figures come from its sixth
route (top RTL c23b4ce, the fourth route's placement and the fifth route's clock
tree, global routing onward with the flow of 676eb44 and eed765f at eight
threads), taken to GDS with the names-only step of its ECO stage, and from the
whole `signoff run signoff/ltl_top.toml --record -j 6` and the top's and flat own
checks on that database, with the partition's first layout at 520 ps (figures in
runs/signoff.csv at 090fb2c, record at 0de0eda): see [the sixth route
record](runs/ltl_top/sixth_route.rst). Earlier
routes are in [the fifth](runs/ltl_top/fifth_route.rst), [fourth](runs/ltl_top/fourth_route.rst)
and [third](runs/ltl_top/third_route.rst) route records and [the partition edges
record](runs/ltl_top/partition_edges.rst). Bench, coverage and mutant figures are
from `signoff run --only lock,design,bench,coverage,mutants` on the bench of
ff9325d and the RTL of c23b4ce.

| target | specification | measured | run |
|---|---|---|---|
| line rate, lowest port and direction | at least 106.0 Gb/s | 106.23 Gb/s | bench `workload` |
| payload rate, lowest port | at least 92.0 Gb/s | 92.95 Gb/s | bench `workload` |
| one VC alone, multicast alone | full payload rate | 92.93 and 92.95 Gb/s | bench `onevc`, `mcast` |
| coverage | 90% of lines and branches | 100% at both levels | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 | partition 28 and 17, top 30 and 20 | `signoff run --only mutants` |
| partition cells | 26,000 planned, 52,000 ceiling | 30,706 at synthesis, 38,966 routed | `make port-final` |
| partition outline | 4:1, 56% at the start, frozen at 10,100 um2 | 200.88 x 50.22 um (10,088 um2), 55.83% | `make own-utilization-port` |
| partition setup and hold, extracted | slack at least 0 | setup +11.3 ps at SS, hold +2.7 ps at FF | `signoff run --record` whole |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks pass, gatesim included) | `signoff run --record` whole |
| partition IR drop | its 0.5% share of 3% | 0.47% (3.26 mV) | `signoff run` (ir) |
| partition clock insertion | latest flop within 275 ps of its pin | core 230.5, tx 88.1, rx 166.1 ps | `make own-clock-tree-port` |
| partition skew | core 40 ps, tx and rx 80 ps | 31.4, 8.2, 22.6 ps | `make own-clock-tree-port` |
| hold buffers, partition | under 8% of cell area | 7.91% | `make own-cell-shares-port` |
| SLVT cells, partition | at most 25% | 3.29% | `make own-cell-shares-port` |
| scan shift, partition | every chain flushes | 6 of 6 chains (8,751 stages) | `make own-scan-port` |
| top outline | 4:1, 52% at the start, channels at most 10 um, frozen at 207,800 um2 | 911.52 x 227.88 um (207,718 um2), 52.0%, 9.99 um | `make top-floorplan` |
| top setup at placement | within about 5% (-47 ps) | fourth route's placement, kept by the fifth and sixth: core_clk -111.9 ps, 43 endpoints (miss) | `make top-place` |
| top setup after the clock tree | slack at least 0 | fifth route's tree, kept by the sixth: -59.0 ps, hold +4.1 ps (miss) | `make top-cts` |
| top global route | no overflow | sixth route: 0, with keep-outs beside the M7 straps and at the partitions' side edges (third route 6,756) | `make top-grt` |
| top setup and hold before detailed routing | slack at least 0 | sixth route: setup -28.9 ps on crossbar inputs against the previous partition views, hold +8.1 ps (miss) | `make top-route` |
| top partition clock pins | 320 ps (split of the 595 ps) | sixth route, routed: latest 289.0 ps (294.5 ps flat) | `make own-clock-tree-top` |
| top clock skew | 60 ps share at the top | sixth route, routed: 53.5 ps over 4,614 registers and the 8 partitions | `make own-clock-tree-top` |
| top detailed route | no violation, within M7 | sixth route: within M7, 4 violations after twenty passes, 3 of them against routing keep-outs that the final database drops; 1 left at sign-off (M2 beside `u_port6`) (miss; fifth route 24) | `make top-final`, `signoff run` (routing) |
| top setup and hold, routed | slack at least 0 | sixth route: setup -26.3 ps at SS on 15 endpoints of the multicast and configuration buses (the crossbar inputs pass), hold -10.6 ps at FF on 147 window outputs (miss) | `signoff run --record` whole |
| top ECO repair at sign-off's extraction | slack at least 0 | sixth route, trial: setup +1.9 ps at SS, hold +2.5 ps at FF at sign-off's timing, 1 router violation, 13 slew pins (not signed off whole) | the ECO repair script and the pass schedule that eco_route.tcl took up in 357065c, run by hand; `signoff run --only timing` |
| top IR drop | its 2.5% share of 3% | sixth route: 1.95% (13.7 mV) | `signoff run` (ir) |
| top sign-off | SIGNOFF PASS | sixth route: SIGNOFF FAIL, 23 checks pass (lvs and drc among them, failing only on their stale pending rows); open: slack, electrical (8 slew pins at SS, 13 at FF), routing (1); levels read the partition's first run at 520 ps | `signoff run --record` whole |
| flat insertion and skew | 595 ps, 100 ps | sixth route: 490.4 ps, 54.9 ps | `make own-clock-tree-flat` |
| skew schedule | SRAM lead of 80 ps within 15 ps | sixth route: worst -56.3 ps (miss; fifth route -114.0 ps) | `make own-skew-schedule` |
| hold buffers, top | under 10% of cell area | sixth route: 6.36% | `make own-cell-shares-top` |
| SLVT cells, top | at most 25% | sixth route: 1.06% | `make own-cell-shares-top` |
| four-state reset simulation | no control output unknown | 0 unknown of 51 | `make own-xreset` |
| scan shift, top | every chain flushes | sixth route: 52 of 52 chains (74,622 stages) | `make own-scan-top` |

## Status

The partition is signed off: hardened again at the 520 ps crossbar budget, its
whole `signoff run` gives SIGNOFF PASS (27 checks pass, gatesim included), and its own checks pass. The top is not
signed off. Its sixth route's whole run gives SIGNOFF FAIL with 23 checks
passing: slack, electrical and routing are open, lvs and drc failed only on
pending rows that had nothing left under them (since removed), and levels read
the partition's first run at 520 ps, which failed on slew before the slew margin
was added. The route was made against the previous partition's timing views and
signed off with the new partition (whose abstract is byte-identical). The ECO
stage ran on it only as a trial, timed by sign-off but not signed off whole.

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
coverage at both levels; the partition through GDS, its ECO stage and sign-off at
the 520 ps crossbar budget; the partition's timing views with their arcs
corrected against flat timing; the top's static IR drop (1.95%), clock budgets
(partition pins, top skew, flat insertion and skew), hold-buffer and SLVT shares,
scan, four-state reset, LVS and DRC; global routing of the top without overflow,
within M7; setup at every crossbar port of the top; the hand-off target (`make
handoff`) and the Integration notes.

Open (each miss of a sign-off check is also in `signoff/pending`, and each own
check's miss under its own key there):

- Top setup at SS: -26.3 ps on 15 endpoints of the multicast and configuration
  buses into `u_port0` and `u_port7` (a BUFx3 drives 37 fF into
  `u_port0/mc_slot[54]` at a 210 ps slew). The repair before routing judged
  these paths against the previous partition's views. The crossbar inputs, which
  failed on three routes (-137.3, -124.8, -50.8 ps), pass since the partition's
  budget leaves the top's port buffer and wire their 50 ps (Design review, C1).
- Top hold at FF: -10.6 ps on 147 window outputs into the bank registers; slew:
  8 pins at SS and 13 at FF. An ECO trial on the sixth route's database (the
  repair at sign-off's extraction with the final partition's views, and the
  route's passes given one at a time, since the router's own schedule had
  stopped twice on DRT-1231) routed with 1 violation left and passes slack in
  `signoff run --only timing` (setup +1.9 ps at SS, hold +2.5 ps at FF), but
  13 scan-enable pins of `u_mcast.entry_slot` stay over the slew limit (0.352 ns
  at FF), and it was not signed off whole.
- Top routing: 1 M2 spacing violation beside `u_port6`'s west obstruction, where
  the edge keep-outs of the sixth route (M4, M6 and M7) did not reach; M2 has
  been added to them since, untried.
- SRAM lead: -56.3 ps at worst against -80 +/- 15 ps (-114.0 ps on the fifth
  route). The balance now corrects each SRAM's target by the global-route
  estimate's measured bias, but `u_win5_0` was left 17 ps late there.
- Flat timing on the sixth route: setup -21.6 ps at SS (10 endpoints), hold
  -18.2 ps at FF (297), shift hold -22.6 ps at FF (73).
- The top must be routed again on the final partition's views (its stage stamps
  restart it at the clock tree), then go through its ECO stage, a clean `make
  signoff` and `make handoff`.
- Mutant survivors: the window flag mutant of `ltl_retry` is caught only by the
  register run's watchdog, since the Interface document has no rule that it
  breaks; the others are listed with their reasons in the Verification document.

## Release

Release 1.0 has not been made, and the block is not signed off. It waits for a
top that signs off on the final partition, the clean `make signoff` that the
README's table must then match, and `make handoff` from that checkout. The best
routed databases are the partition of this README and the top's sixth route,
with the open items above.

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
