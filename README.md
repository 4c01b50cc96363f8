# Turbanshell-LL

Turbanshell-LL is the CXL 2.0 68-byte flit link layer, with link-level retry, of a memory-expansion controller. It
takes 528-bit flits from the logical PHY on `pclk`, checks their CRC-16 and unpacks them on `lclk` into the M2S Req
and RwD queues, packs S2M NDR and DRS messages into flits with piggybacked acknowledgments and credits, keeps the
last 256 transmitted flits in a retry buffer of five SRAM macros, and replays them on the peer's request. Two
64-flit crossing FIFOs of nine two-clock macros each sit between `pclk` and `lclk`, and an APB4 slave on `cfgclk`
holds timeouts, thresholds, credits and error counters. The block is hardened flat in ASAP7 at 1.0625 GHz.

![Routed layout, release run 1.1](runs/routed.png)

**Status: not signed off. Release 1.1 is commit 7ad797f**, whose figures below come from one `make signoff` from a
fresh clone with an empty build folder (`runs/release_1_1.rst`). Its whole sign-off run passes 26 checks, among them
DRC on every judged rule, LVS, routing, clocks, IR drop, power, bench, coverage, mutants and gate simulation, and it
ended `SIGNOFF FAIL` on two pending rows that no longer had a miss under them (setup and slew) and on one hold miss.
With the rows rewritten from that run (and sign-off's slack and electrical checks run again on the same database),
electrical passes and slack is open on hold at FF alone: -4.7 ps on 2 lclk endpoints in `u_rx_crc`, in func and in
shift. Every project check passes, the clock trees included. Later commits change documents, records, models and
targets for two mutant survivors (one bounded check is now part of `make formal`), a comment in the tree script and
the ECO stage, which `make eco` runs on its own and which is not yet part of the build.

## Targets and results

Figures are from release run 1.1 (commit 7ad797f): sign-off's unless the row names the project's own check.

| Target | Limit | Measured | Source |
|---|---|---|---|
| lclk setup (SS, OCV, uncertainty) | WNS >= 0 at 0.941 ns | met (+38.6 ps) | signoff slack |
| pclk setup | WNS >= 0 at 1.0 ns | met (+20.9 ps, `phy_*` ports) | signoff slack |
| Hold, func, SS / TT / FF | >= 0 | +19.3 / +5.8 ps; -4.7 ps at FF on 2 endpoints in `u_rx_crc`; open | signoff slack |
| Hold, shift, SS / TT / FF | >= 0 | +14.1 / +5.8 ps; -4.7 ps at FF on the same 2 endpoints; open | signoff slack |
| RX / TX flit rate, workload | >= 497 Gb/s | 528 / 528 Gb/s | signoff bench |
| RX / TX flit rate, line rate | >= 561 Gb/s | 561.1 / 561.1 Gb/s | signoff bench |
| Retry latency, RETRY.Req to first replayed flit | <= 11 lclk cycles | 28 ns port to port, bound 41.5 ns | signoff bench |
| Coverage (sign-off bar 90%) | lines and branches | pass (4 + 4 points left out with reasons) | signoff coverage |
| Mutants caught (sign-off bars 85% and 70%) | pass | 29 of 30 and 18 of 20; of 3 survivors one is proved unobservable (`make formal`), one changes its FIFO's outputs only with wandering clock periods (proved not to at the specified clocks, `make formal-capture-flush-release`), one moves the TX FIFO restart inside its bound | signoff mutants |
| Cells (estimate 50,000) | RX_QUEUE_DEPTH nearest | 49,963 at depth 4 | signoff size |
| Outline | fixed at 38,769 um2 | die 170.532 x 227.34 um, core 37,069 um2 | signoff goals |
| Insertion delay lclk / pclk, SS | < 350 ps | 293.4 / 206.0 ps | check-clock-tree |
| Skew per domain, SS | < 80 ps | 49.3 / 37.2 / 32.8 ps (lclk, pclk, cfgclk) | check-clock-tree |
| Clock-pin slew at TT | <= 60 ps | pass | signoff clocks |
| Signal slew | <= 320 ps | pass at every corner | signoff electrical |
| Hold buffers | < 10% of cell area | 3.69% (2,838 placed in func, 558 in shift) | check-hold-buffers |
| SLVT share | < 25% of cells | 6.56% | check-vt |
| Static IR drop | < 3% per rail | 1.59% VDD, 2.88% VSS | signoff ir |
| Workload power | estimate | 227.4 mW | signoff power |
| Routing, LVS | no violation | pass | signoff routing, lvs |
| DRC | no judged rule | pass on 83 windows | signoff drc |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD-flow-scripts with the ASAP7
platform, Yosys, SymbiYosys with Z3, OpenROAD, Verilator, Icarus Verilog and KLayout.

- `make ci` is the test command. It runs `signoff` on the lock, design, testbench, coverage and mutant checks,
  runs the replay-session proof and a bounded check of the RX FIFO release rule (`make formal`, about 4 minutes)
  and shows each failing on a bad input, takes the flow through
  placement, holds the placed design to the floorplan and scan targets, and runs `signoff --early` on it.
  `.ci/run` installs what it needs and calls it.
- `make model` runs the Murphi protocol models (outside CI).
- `make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views (`make views`) and runs
  the whole sign-off and the project's own checks. The layout picture above is drawn by `make final`.
  `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv` from that run.

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, floorplan and clocking.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.
- `doc/verification.rst` and `doc/protocol_model.rst`: the test plan and the protocol models.
- `runs/`: the run table and records.

## Open items

All are listed in `signoff/pending` with their figures.

- Hold at FF, -4.7 ps on 2 lclk endpoints in `u_rx_crc` (func and shift). The two registers' leaves hang on lclk
  branches 51 ps apart, and hold is repaired before routing on the placement estimate with 10 ps of margin.
- The routed-database ECO that would mend such residue is not part of the build. With guides kept only on the
  changed nets and the extraction in a process of its own, its detailed route on release run 1.1's database fell
  from 1,026 to 101 violations in two iterations, stopped on a pin without access point (DRT-1231), and after the
  retry kept 140 violations. The trials are in `runs/eco_trials.rst`.
- Two of the three mutant survivors have neither a test nor a full proof. One moves the TX FIFO restart after
  `prst_n` inside the specification's bound. The other writes an extra entry into the RX FIFO, which our two-clock
  model reads only when the clock periods change by large factors from cycle to cycle. With `lclk` one to two
  times as fast as `pclk` a proof (`make formal-capture-flush-release`, outside CI because its time varied from 8
  minutes to over an hour) shows that it is never read, and that the outputs are then equal is argued, not proved
  (*Turbanshell-LL verification*, section *Mutants*).
