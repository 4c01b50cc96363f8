# Turbanshell-LL

Turbanshell-LL is the CXL 2.0 68-byte flit link layer, with link-level retry, of a memory-expansion controller. It
takes 528-bit flits from the logical PHY on `pclk`, checks their CRC-16 and unpacks them on `lclk` into the M2S Req
and RwD queues, packs S2M NDR and DRS messages into flits with piggybacked acknowledgments and credits, keeps the
last 256 transmitted flits in a retry buffer of five SRAM macros, and replays them on the peer's request. Two
64-flit crossing FIFOs of nine two-clock macros each sit between `pclk` and `lclk`, and an APB4 slave on `cfgclk`
holds timeouts, thresholds, credits and error counters. The block is hardened flat in ASAP7 at 1.0625 GHz.

![Routed layout, run 13](runs/routed.png)

**Status: not signed off.** The RTL is frozen at commit ef3df09 (outline below). Sign-off's lock, design, bench,
coverage and mutant checks pass and run in CI, with the floorplan and scan check and the early sign-off on the
placed database. Run 13 (built at commit 1d457e1) is the first routed, GDS-complete build of the frozen RTL: the
router ends with no violation, and the whole `signoff` run passes 24 checks, among them LVS, routing, IR drop,
power and gate simulation. It fails on DRC (three rules from the power grid's via stacks), timing (setup -11.3 ps,
hold -12.7 ps in func, -78 ps between domains in shift), one clock net's pin slew and signal slew, each listed in
`signoff/pending` with its figure. The repair that closed those timing and slew misses on the routed database
cannot be rerouted yet, so it is not part of the build. With every miss listed, the whole run ends `SIGNOFF OPEN`
(25 checks passed, 4 open).

## Targets and results

Routed figures are from run 13, built at commit 1d457e1 (records in `runs/`, sign-off figures in
`runs/signoff.csv`). The bench, coverage and mutant figures come from sign-off on the current bench and the frozen
RTL, in the same sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| lclk setup (SS, OCV, uncertainty) | WNS >= 0 at 0.941 ns | +16.4 ps routed | run 13, flow report |
| pclk setup | WNS >= 0 at 1.0 ns | -11.3 ps (sign-off), 15 endpoints from `phy_tx_ready`; open | run 13, signoff slack |
| Hold, every domain and corner, both modes | >= 0 | func -12.7 ps at FF (27 endpoints), shift -78.4 ps (400, paths between domains); open | run 13, signoff slack |
| RX / TX flit rate, workload | >= 497 Gb/s | 528 / 528 Gb/s | signoff bench |
| RX / TX flit rate, line rate | >= 561 Gb/s | 561.1 / 561.1 Gb/s | signoff bench |
| Retry latency, RETRY.Req to first replayed flit | <= 11 lclk cycles | 9 cycles (28 ns port to port, bound 41.5 ns) | RTL trace, bench crc_replay |
| Coverage (sign-off bar 90%) | lines and branches | 100% lines, 99.7% branches (12 runs, two justified exclusions) | signoff coverage |
| Mutants caught (sign-off bars 85% and 70%) | pass | pass, 3 survivors listed | signoff mutants |
| Cells (estimate 50,000) | RX_QUEUE_DEPTH nearest | 49,317 logic cells at depth 4 (53,209 from synthesis in all) | signoff size |
| Outline | 4:3, 53% start | die 170.532 x 227.34 um, core 166.212 x 223.02 um, 53.02% | run 10 |
| Insertion delay lclk / pclk | < 350 ps | 360.1 / 297.0 ps at SS, routed; lclk open | run 13, check-clock-tree |
| Skew per domain | < 80 ps | 84.8 / 85.9 / 28.0 ps (lclk, pclk, cfgclk) at SS, routed; open | run 13, check-clock-tree |
| Clock-pin slew at TT | <= 60 ps | 82.4 ps on one cfgclk leaf (11 registers); open | run 13, signoff clocks |
| Hold buffers | < 10% of cell area | 3.42% | run 13, check-hold-buffers |
| SLVT share | < 25% of cells | 6.15% | run 13, check-vt |
| Static IR drop | < 3% per rail | 1.33% VDD, 2.26% VSS (15.8 mV at a TX FIFO macro), fed over the M9 pins | run 13, signoff ir |
| Routing, LVS | no violation | router 0 violations, LVS and routing pass | run 13 |
| DRC | no judged rule | 4,786 markers in 3 rules in 83 of 414 windows (via stacks of the grid); open | run 13, signoff drc |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD-flow-scripts with the ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout.

- `make ci` is the test command. It runs `signoff` on the lock, design, testbench, coverage and mutant checks, takes the flow through
  placement, holds the placed design to the floorplan and scan targets, and runs `signoff --early` on it.
  `.ci/run` installs what it needs and calls it.
- `make model` runs the Murphi protocol models (outside CI).
- `make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views (`make views`) and runs
  the whole sign-off and the project's own checks. The layout picture above is drawn by `make final`.

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, floorplan and clocking.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.
- `doc/verification.rst` and `doc/protocol_model.rst`: the test plan and the protocol models.
- `runs/`: the run table and records.

## Open items

All are listed in `signoff/pending`, with the records in `runs/route_run12.rst`.

- DRC: the one-cut rail stacks bend M5 and leave V7 without M7 enclosure (`-ongrid`), and the macros' stacks are
  wider than M7 allows. A trial grid cleared those rules and broke two others, so the grid is still open.
- Timing, slew and port buffers: the routed-database repair in `flow/eco` fixed setup, func and shift hold, the
  long clock net and the scan port buffers on run 13, but its reroute of the 2,191 changed nets did not converge, so
  `make final` does not use it yet (`make eco` runs it alone).
- Clock trees on routed parasitics miss at SS: lclk insertion 360.1 ps, skew 84.8 ps (lclk) and 85.9 ps (pclk),
  with crossing FIFO macro clock pins last.
- `test=window` with `+seed=2` or `+seed=27` fails on the frozen RTL. Two back-to-back out-of-window RETRY.Req get
  a RETRY.Ack with a stale number, because `tx_mux` loses the first one's window error when the second is confirmed
  in the same cycle (*Turbanshell-LL verification*, section Limits). Two related faults were found by reasoning. An
  RTL change passes the bench, coverage and mutants but is not in the frozen build.
- Three mutant survivors are argued, not proved, to be unobservable at the ports (`doc/verification.rst`).
- The global-route stage's incremental repair is skipped (`flow/settings/route.mk`), because its reroute stopped
  the stage on this design.
