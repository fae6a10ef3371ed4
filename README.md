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
hardened again on the RTL of c23b4ce with the flow of bc46549 (`make port-final`,
with its ECO stage), its own checks on that layout, and its whole
`signoff run --record` at cf69ab5 (see [its record](runs/ltl_port/rehardened.rst)).
The top's figures come from its fifth route (top RTL c23b4ce, the fourth
route's placement, clock tree onward with the flow of 25861c3 at eight threads),
routed to GDS with the names-only step of its ECO stage, and from the whole
`signoff run signoff/ltl_top.toml --record -j 6` (recorded in runs/signoff.csv at
3b92c93) and `make own-checks` on that database (view error at ab89285): see [the fifth route record](runs/ltl_top/fifth_route.rst). Earlier
routes are in [the fourth route record](runs/ltl_top/fourth_route.rst), [the
partition edges record](runs/ltl_top/partition_edges.rst) and [the third route
record](runs/ltl_top/third_route.rst). Bench, coverage and mutant figures are
from `signoff run --only lock,design,bench,coverage,mutants` on the bench of
ff9325d and the RTL of c23b4ce.

| target | specification | measured | run |
|---|---|---|---|
| line rate, lowest port and direction | at least 106.0 Gb/s | 106.23 Gb/s | bench `workload` |
| payload rate, lowest port | at least 92.0 Gb/s | 92.95 Gb/s | bench `workload` |
| one VC alone, multicast alone | full payload rate | 92.93 and 92.95 Gb/s | bench `onevc`, `mcast` |
| coverage | 90% of lines and branches | 100% at both levels | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 | partition 28 and 17, top 30 and 20 | `signoff run --only mutants` |
| partition cells | 26,000 planned, 52,000 ceiling | 30,706 at synthesis, 38,886 routed | `make port-final` |
| partition outline | 4:1, 56% at the start, frozen at 10,100 um2 | 200.88 x 50.22 um (10,088 um2), 55.83% | `make own-utilization-port` |
| partition setup and hold, extracted | slack at least 0 | setup +9.7 ps at SS, hold +3.5 ps at FF | `signoff run --record` whole |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks pass, gatesim included) | `signoff run --record` whole |
| partition IR drop | its 0.5% share of 3% | within its share (ir passes) | `signoff run` (ir) |
| partition clock insertion | latest flop within 275 ps of its pin | core 227.4, tx 89.8, rx 164.9 ps | `make own-clock-tree-port` |
| partition skew | core 40 ps, tx and rx 80 ps | 30.3, 9.8, 18.7 ps | `make own-clock-tree-port` |
| hold buffers, partition | under 8% of cell area | 7.77% | `make own-cell-shares-port` |
| SLVT cells, partition | at most 25% | 3.30% | `make own-cell-shares-port` |
| scan shift, partition | every chain flushes | 6 of 6 chains | `make own-scan-port` |
| top outline | 4:1, 52% at the start, channels at most 10 um, frozen at 207,800 um2 | 911.52 x 227.88 um (207,718 um2), 52.0%, 9.99 um | `make top-floorplan` |
| top setup at placement | within about 5% (-47 ps) | fourth route's placement, kept by the fifth: core_clk -111.9 ps, 43 endpoints (miss) | `make top-place` |
| top setup after the clock tree | slack at least 0 | fifth route: -59.0 ps, hold +4.1 ps (miss) | `make top-cts` |
| top global route | no overflow | fifth route: 0, with keep-outs beside the M7 straps (third route 6,756) | `make top-grt` |
| top setup and hold before detailed routing | slack at least 0 | fifth route: setup -27.0 ps on a crossbar input, hold +8.0 ps (miss) | `make top-route` |
| top partition clock pins | 320 ps (split of the 595 ps) | fifth route, routed: latest 283.3 ps (291.9 ps flat) | `make own-clock-tree-top` |
| top clock skew | 60 ps share at the top | fifth route, routed: 53.1 ps over 4,614 registers and the 8 partitions | `make own-clock-tree-top` |
| top detailed route | no violation, within M7 | fifth route: within M7, 24 violations after twenty passes, all at three partitions' east edges (miss; fourth route 105) | `make top-final` |
| top setup and hold, routed | slack at least 0 | fifth route: setup -50.8 ps at SS on 24 crossbar inputs into the partitions, hold -19.4 ps at FF (556 endpoints) and -28.5 ps at SS on `core_rst_n` (miss) | `signoff run --record` whole |
| top ECO repair at sign-off's extraction | slack at least 0 | fifth route: hold +5.1 ps, setup -52.6 ps on the crossbar inputs alone; its detailed route stopped on DRT-1231, so not in the figures above | `make top-eco` (ECO scripts of 2a4fbf3) |
| top IR drop | its 2.5% share of 3% | fifth route: 1.95% (13.6 mV) | `signoff run` (ir) |
| top sign-off | SIGNOFF PASS | fifth route: SIGNOFF OPEN, 24 checks pass (bench, mutants, gatesim, equiv, clocks, ir, power, goals among them); open: slack, electrical (4 slew pins at SS), routing (24), lvs (2 shorts), drc (4 M6.AUX.3 at `u_port3`'s east edge) | `signoff run --record` whole |
| flat insertion and skew | 595 ps, 100 ps | fifth route: 491.4 ps, 64.7 ps | `make own-clock-tree-flat` |
| skew schedule | SRAM lead of 80 ps within 15 ps | fifth route: worst -114.0 ps (miss; the ECO stage's lead step is not yet routed) | `make own-skew-schedule` |
| hold buffers, top | under 10% of cell area | fifth route: 5.39% | `make own-cell-shares-top` |
| SLVT cells, top | at most 25% | fifth route: 1.09% | `make own-cell-shares-top` |
| four-state reset simulation | no control output unknown | 0 unknown of 51 | `make own-xreset` |
| scan shift, top | every chain flushes | fifth route: 52 of 52 chains (74,622 stages) | `make own-scan-top` |

## Status

The partition is signed off: its whole `signoff run` on the RTL of c23b4ce gives
SIGNOFF PASS, and its own checks pass. The top is not signed off. Its fifth
route's whole run gives SIGNOFF OPEN with 24 checks passing and five open:
slack, electrical, routing, lvs and drc. Every setup miss is a crossbar input
into a partition, every routing, lvs and drc miss sits where top nets reach the
east margin of three partitions, and the ECO stage's repair at sign-off's
extraction, which clears hold and slew, has not yet given a routed database.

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
coverage at both levels; the partition through GDS, its ECO stage and sign-off;
the partition's timing views with their arcs corrected against flat timing; the
top's static IR drop (1.95%), clock budgets (partition pins, top skew, flat
insertion and skew), hold-buffer and SLVT shares, four-state reset and the
checks that pass in its whole run; global routing of the top without overflow,
within M7, and its detailed route free of M7 violations; the hand-off target
(`make handoff`) and the Integration notes.

Open (each miss of a sign-off check is also in `signoff/pending`, and each own
check's miss under its own key there):

- Top setup at SS: 24 crossbar inputs (`xbi_vc`, `xbi_valid`) miss by up to
  50.8 ps. The partition's crossbar budget equals the top's 470 ps, so it
  leaves nothing for the top's port buffer and wire (about 25 ps to a row B
  port) or for its capturing register's lead over the top's registers (about
  30 ps). The fix belongs in the partition (a crossbar budget that keeps the
  top's share, then the partition hardened again); a later clock at a row B
  partition would trade it against its `xbe_*` outputs. Three routes have missed
  setup (-137.3, -124.8 and -50.8 ps).
- Top routing: the fifth route's detailed router left 24 violations (22 M6
  shorts, 2 M4 spacing), where top nets come down from M7 just inside the
  obstruction of `u_port1`, `u_port3` and `u_port6` to reach their east
  margins. They are the lvs's 2 shorts and the drc's 4 M6.AUX.3 markers. The
  M7 violations beside the supply straps (82 of the fourth route's 105) are gone.
- The ECO stage: its repair at sign-off's extraction took hold from -27.7 to
  +5.1 ps, set the SRAM leads and cleared 17 slew violations, but its detailed
  route stopped twice with DRT-1231 (a scan input without an access point) in
  its third pass. Hold at FF (-19.4 ps), the SRAM lead (-114.0 ps against -80
  +/- 15 ps) and 4 slew pins stay open until it routes.
- Flat timing on the fifth route: setup -48.9 ps at SS (70 endpoints), hold
  -27.0 ps at FF (640) and -28.5 ps at SS.
- Partition views: against flat timing on the fifth route, the views are
  optimistic by up to 49.8 ps for setup at SS (bound 115 ps) and 11.1 ps for
  hold at FF (bound 20 ps), both at window outputs into the bank registers
  (`make own-view-error`; 83.1 and 12.3 ps on the third route). The views' load
  tables see the long top wires without their resistance.
- Mutant survivors: the window flag mutant of `ltl_retry` is caught only by the
  register run's watchdog, since the Interface document has no rule that it
  breaks; the others are listed with their reasons in the Verification document.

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
