# Turbanshell-LL

Turbanshell-LL is the CXL 2.0 68-byte flit link layer, with link-level retry, of a memory-expansion controller. It
takes 528-bit flits from the logical PHY on `pclk`, checks their CRC-16 and unpacks them on `lclk` into the M2S Req
and RwD queues, packs S2M NDR and DRS messages into flits with piggybacked acknowledgments and credits, keeps the
last 256 transmitted flits in a retry buffer of five SRAM macros, and replays them on the peer's request. Two
64-flit crossing FIFOs of nine two-clock macros each sit between `pclk` and `lclk`, and an APB4 slave on `cfgclk`
holds timeouts, thresholds, credits and error counters. The block is hardened flat in ASAP7 at 1.0625 GHz.

![Placed layout](runs/placed.png)

**Status: not signed off.** The RTL is frozen at commit ef3df09 (outline below). Sign-off's lock, design, bench,
coverage and mutant checks pass and run in CI, with the floorplan and scan check and the early sign-off on the
placed database. The frozen RTL has been built through the clock tree and global route with timing and hold met
on placement estimates. Detailed routing (runs 10 and 11) converged to 57 violations, all between signal wires and the
power grid's via stacks on M3, and was then killed for memory in the router's stubborn-tiles step, so no routed
database exists yet. The routed GDS and the whole sign-off run are still open.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). The bench, coverage and mutant figures
come from sign-off runs of the current bench on the frozen RTL (`build/s3_bench`, `build/s3_cov`, `build/s3_mut`),
and those of runs 10 and 11 from the frozen RTL built at commit 5802bab.

| Target | Limit | Measured | Run |
|---|---|---|---|
| lclk setup (SS, OCV, uncertainty) | WNS >= 0 at 0.941 ns | +22.7 ps after the tree, placement estimates | run 10 |
| pclk setup | WNS >= 0 at 1.0 ns | +74.3 ps after the tree, placement estimates | run 10 |
| Hold, every domain and corner, both modes | >= 0 | +8.8 ps at FF after the tree (flow's repair, placement estimates); routed figure open | run 10 |
| RX / TX flit rate, workload | >= 497 Gb/s | 528 / 528 Gb/s | bench workload |
| RX / TX flit rate, line rate | >= 561 Gb/s | 561.1 / 561.1 Gb/s | bench line_rate |
| Retry latency, RETRY.Req to first replayed flit | <= 11 lclk cycles | 9 cycles (28 ns port to port, bound 41.5 ns) | RTL trace, bench crc_replay |
| Coverage (sign-off bar 90%) | lines and branches | 100% lines, 99.7% branches (12 runs, two justified exclusions) | signoff coverage |
| Mutants caught (sign-off bars 85% and 70%) | pass | pass, 3 survivors listed | signoff mutants |
| Cells (estimate 50,000) | RX_QUEUE_DEPTH nearest | 49,340 at depth 4 without buffers and ties (53,232 in all) | synthesis of run 10 |
| Outline | 4:3, 53% start | die 170.532 x 227.34 um, core 166.212 x 223.02 um, 53.02% | run 10 |
| Insertion delay lclk / pclk | < 350 ps | 225.5 / 185.6 ps at SS, placement estimate | run 10 |
| Skew per domain | < 80 ps | 24.9 / 24.7 / 3.3 ps (lclk, pclk, cfgclk) at SS, same estimate | run 10 |
| Hold buffers | < 10% of cell area | 3.58% after the tree (routed figure open) | run 10 |
| SLVT share | < 25% of cells | 6.10% after the tree | run 10 |
| Static IR drop | < 3% per rail | open | |
| Routing and DRC | no violation | open: 57 router violations on M3 (signal to supply) at iteration 15 | runs 10, 11 |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD-flow-scripts with the ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout.

- `make ci` is the test command. It runs `signoff` on the lock, design, testbench, coverage and mutant checks, takes the flow through
  placement, holds the placed design to the floorplan and scan targets, and runs `signoff --early` on it.
  `.ci/run` installs what it needs and calls it.
- `make model` runs the Murphi protocol models (outside CI).
- `make signoff` rebuilds everything from a clean checkout to GDS and runs the whole sign-off and the project's
  own checks.

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, floorplan and clocking.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.
- `doc/verification.rst` and `doc/protocol_model.rst`: the test plan and the protocol models.
- `runs/`: the run table and records.

## Open items

- The routed database and GDS (run 11), the final stage, and the whole `signoff` run in both modes with
  runs/signoff.csv. Until then the hold, IR drop, clock-pin slew, hold-buffer and SLVT figures of the routed
  design are open, and so are the project's scripts on the final netlist (`make check-own`).
- The router leaves 57 violations on M3, every one between a signal wire and a VDD or VSS via-stack pad of the
  grid. The M2-to-M9 stacks are as wide as the 0.8 um straps and stand at every rail, which blocks about 37% of the
  M3 tracks at each row. The grid needs narrower or sparser stacks, which restarts the flow from the floorplan. The router now stops after iteration 14, before the step that ran out of memory.
- The global-route stage's incremental repair is skipped (`flow/settings/route.mk`), because its reroute stopped
  the stage on this design. Timing rests on the repair after the tree until the routed figures are read.
- Three mutant survivors are argued, not proved, to be unobservable at the ports (`doc/verification.rst`).
- `test=window` with `+seed=2` fails on the frozen RTL. Two back-to-back out-of-window RETRY.Req get a RETRY.Ack
  with a stale number, because `tx_mux` loses the first one's window error when the second is confirmed in the same
  cycle (*Turbanshell-LL verification*, section Limits). The twelve bench runs do not use that seed and pass.
- The four-state reset check and the scan shift simulation pass on the synthesized and tree netlists of the frozen
  RTL, and sign-off's gate simulation and logic checks pass with the tree database standing in for the final one.
  None has run on a routed netlist (`signoff/pending`, key `reset_xcheck`).
- No timing views (Liberty, abstract) of the block are written yet.
