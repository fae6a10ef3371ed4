# Sneezeweed-LTL

Sneezeweed-LTL is the link transport layer for eight ports of a GPU fabric
switch. Each port packs 128-bit crossbar slots into 256-byte flits with
sequence numbers, acknowledges and a CRC-32, keeps a 32-flit retry window for
replay on a NAK or a timeout, and unpacks received flits back to the crossbar
against credits on four virtual channels. The design is in ASAP7 at a
1.0625 GHz core clock: eight copies of the hardened partition `ltl_port` and a
top `ltl_top` with the 16 window SRAMs, the multicast fork and the management
decoder.

![Placed top](runs/ltl_top/ltl_top_place.png)

## Targets and results

Figures are from the runs named beside them. The partition's physical figures
come from its flow on the RTL of commit b61d425; the bench figures from
`signoff run --only bench` on commit efe7c18. Later RTL changes (753f339,
0204ad7) touch only the packer's descriptor write and two egress reset values.

| target | specification | measured | run |
|---|---|---|---|
| line rate, lowest port and direction | at least 106.0 Gb/s | 106.23 Gb/s | bench `workload` |
| payload rate, lowest port | at least 92.0 Gb/s | 92.94 Gb/s | bench `workload` |
| one VC alone, multicast alone | full payload rate | 92.93 Gb/s each | bench `onevc` |
| partition cells | 26,000 planned, 52,000 ceiling | 30,658 at synthesis, 35,015 after the clock tree | `make port-synth`, `port-cts` |
| partition outline | 4:1, 56% at the start | 200.88 x 50.22 um, 55.7% | `make port-place` |
| partition setup at SS | slack at least 0 | core +5.1, tx +284.7, rx +404.8 ps (estimated parasitics) | `make port-grt` |
| partition hold at FF and SS | slack at least 0 | FF +6.0, +12.6, +5.5 ps; SS +29.3 ps or more | `make port-grt` |
| partition clock insertion | latest flop within 275 ps of the clock pin | core 229.6, tx 95.7, rx 169.1 ps | `make port-cts` |
| partition skew | core 60 ps, tx and rx 80 ps | 31.8, 3.0, 19.7 ps | `make port-cts` |
| hold buffers, partition | under 8% of cell area | 3.74% | `make port-cts` |
| SLVT cells, partition | at most 25% | 3.69% | `make port-cts` |
| top outline | 4:1, 52% at the start, channels at most 10 um | 907.2 x 226.8 um, 51.94%, 9.99 um | `make own-utilization-top` on the top floorplan |
| top setup at placement | within 5% of the period | core_clk -84.5 ps, tx and rx met | `make top-place` on a stand-in partition abstract |
| top global route | no overflow | 15,811 overflow, core_clk left out | `make top-groute` |
| four-state reset simulation | no control output unknown | 0 unknown of 51 | `make own-xreset` at 0204ad7 |
| scan shift, partition | every chain flushes | 6 of 6 chains | `make own-scan` on the placed partition |
| mutants | 26 of 30 and 14 of 20 | partition 27 and 17, top 27 and 20 | `signoff run --only mutants` at 1cf7426 |
| flat insertion, skew schedule, IR drop, DRC, LVS | see the specification | not yet run | |

## Status

Neither level is signed off: no whole `signoff run` has given SIGNOFF PASS.

Closed so far: the specification, interface and review table; the protocol
models (`make model`, 13 runs as expected); the reference model; the full RTL
of both levels; the top-level bench, whose twelve runs pass at both levels with
the line and payload rates met; the early constraint checks at both levels;
the partition through the clock tree and global route with setup and hold met
on estimated parasitics; the top through placement; the project's own checks
with their failing inputs.

Open (no check that CI runs fails, so `signoff/pending` is empty):

- The top misses setup at placement by 84.5 ps on core_clk on three die-wide
  paths (management response, `link_up` into the multicast fork, the fork's
  slot bus), global route overflows by 15,811, and it has no clock tree or
  detailed routing yet, so flat insertion, the skew schedule, IR drop, DRC, LVS
  and the whole sign-off runs have no figure.
- The partition's detailed route, its hand-off views from the routed layout
  and its whole sign-off run are still to be run.
- The top's own scan chains are not stitched yet; the scan shift simulation
  covers the partition's six chains only.
- RTL freeze is not declared.

## Building and testing

The test command, run on every landing by `.ci/run`, is

    make test

It runs `signoff lock`; `signoff run --only lock,design,bench,mutants` for both
levels; the partition's flow through global placement with its constraint,
macro and supply checks; `signoff run --early` on the placed partition and on
the synthesized top; the floorplan and scan check; and the reference model's
tests.

Other targets:

| target | what it does |
|---|---|
| `make bench` | every bench run through signoff |
| `make bench-depths` | the workload at `PCS_FIFO_DEPTH` 4 and 8 |
| `make model` | the Murphi models of the link protocol and the transmit pipeline (outside CI, needs rumur) |
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-views` | the partition through each stage and its hand-off views |
| `make top-place`, `top-groute` | the top through placement and global route |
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
| [Design review](doc/design_review.rst) | faults found in the plan and their covers |
| [Protocol models](doc/model.rst) | the Murphi models and what they found |
| [Verification](doc/verification.rst) | the bench runs and their results |
| [Own checks](doc/checks.rst) | what the project's own scripts measure |
| [Runs](runs/) | the runs table and the records of deciding runs |
