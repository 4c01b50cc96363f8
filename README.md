# Turbanshell-LL

Turbanshell-LL is the CXL 2.0 68-byte flit link layer, with link-level retry, of a memory-expansion controller. It
takes 528-bit flits from the logical PHY on `pclk`, checks their CRC-16 and unpacks them on `lclk` into the M2S Req
and RwD queues, packs S2M NDR and DRS messages into flits with piggybacked acknowledgments and credits, keeps the
last 256 transmitted flits in a retry buffer of five SRAM macros, and replays them on the peer's request. Two
64-flit crossing FIFOs of nine two-clock macros each sit between `pclk` and `lclk`, and an APB4 slave on `cfgclk`
holds timeouts, thresholds, credits and error counters. The block is hardened flat in ASAP7 at 1.0625 GHz.

![Placed layout](runs/placed.png)

**Status: not signed off.** The RTL, testbench, protocol models and constraints are in. Sign-off's lock, design,
bench and mutant checks pass, and the design is placed at the real clock with timing met before the tree. A clock
tree and global route have been built on an earlier RTL; detailed routing, GDS and the whole sign-off run have not
completed yet. RTL freeze is not declared.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), built from commit 46bd17d (place run 8 and the bench) or the commit named in the run record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| lclk setup (SS, OCV, uncertainty) | WNS >= 0 at 0.941 ns | +38.7 ps placed, ideal clocks | place run 8 |
| pclk setup | WNS >= 0 at 1.0 ns | +39.8 ps placed, ideal clocks | place run 8 |
| Hold, every domain and corner, both modes | >= 0 | open (no tree yet) | |
| RX / TX flit rate, workload | >= 497 Gb/s | 528 / 528 Gb/s | bench workload |
| RX / TX flit rate, line rate | >= 561 Gb/s | 561.3 / 561.0 Gb/s | bench line_rate |
| Retry latency, RETRY.Req to first replayed flit | <= 11 lclk cycles | 9 cycles (28 ns port to port, bound 41.5 ns) | RTL trace, bench crc_replay |
| Mutants caught (sign-off bars 85% and 70%) | pass | pass, 5 survivors listed | signoff mutants |
| Cells (estimate 50,000) | RX_QUEUE_DEPTH nearest | 48,177 at depth 4 | trial synthesis |
| Outline | 4:3, 53% start | 170.53 x 227.34 um die, 52.97% | place run 8 |
| Insertion delay lclk / pclk | < 350 ps | 289.7 / 186.4 ps at SS, placement estimate, earlier RTL | tree run 7 |
| Skew per domain | < 80 ps | 47.7 / 24.5 / 3.3 ps (lclk, pclk, cfgclk) at SS, same estimate | tree run 7 |
| Hold buffers | < 10% of cell area | 6.16% after global route, earlier RTL | tree run 7 |
| SLVT share | < 25% of cells | 6.76% after global route, earlier RTL | tree run 7 |
| Static IR drop | < 3% per rail | open | |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD-flow-scripts with the ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout.

- `make ci` is the test command. It runs `signoff` on the lock, design and testbench checks, takes the flow through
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

- Detailed routing, GDS, the whole `signoff` run in both modes, and RTL freeze.
- The tree and global route of run 7 were built before two RTL changes (clock gates taken off, the `rx_unpack`
  chunk fix), so the design must be rebuilt from synthesis before anything is signed.
- Five mutant survivors (listed in `doc/verification.rst`) still need better tests.
- The protocol models found three rules that the RTL does not settle yet: a stale INIT.Param across a link-down
  (F9), a RETRY.Ack that cancels the sequence carrying the inverted CRC after a `pclk` reset (F7), and LLCRD-only
  acks at a small window (F6). See `doc/design_review.rst`.
- The four-state reset check fails on the synthesized netlist: the crossing FIFO's flush phase registers have no
  reset and stay unknown (`signoff/pending`, key `reset_xcheck`).
- Coverage is not yet in CI.
