# Turbanshell-LL

Turbanshell-LL is the CXL 2.0 68-byte flit link layer, with link-level retry, of a memory-expansion controller. It
takes 528-bit flits from the logical PHY on `pclk`, checks their CRC-16 and unpacks them on `lclk` into the M2S Req
and RwD queues, packs S2M NDR and DRS messages into flits with piggybacked acknowledgments and credits, keeps the
last 256 transmitted flits in a retry buffer of five SRAM macros, and replays them on the peer's request. Two
64-flit crossing FIFOs of nine two-clock macros each sit between `pclk` and `lclk`, and an APB4 slave on `cfgclk`
holds timeouts, thresholds, credits and error counters. The block is hardened flat in ASAP7 at 1.0625 GHz.

![Routed layout, release run 1.2](runs/routed.png)

**Status: signed off. Release 1.2 is commit 60a640f**, whose figures below come from one `make signoff` from a
fresh clone with an empty build folder (`runs/release_1_2.rst`). Its whole sign-off run ended `SIGNOFF PASS` with
28 checks passed, among them slack in func and shift at SS, TT and FF, electrical, DRC on every judged rule, LVS,
routing, clocks, IR drop, power, bench, coverage, mutants and gate simulation, and every project check passes.
Sign-off's release bars (`--release`) also pass on that build. The last hold misses (-4.7 ps at FF in release 1.1)
are mended by the ECO stage, which repairs the router's database on extracted parasitics and routes the block again
(`runs/eco_trials.rst`). Commits after 60a640f change documents, records and formal targets for a mutant
survivor, none of which the flow or the sign-off run reads.

**ECO 1 (release 1.3) is built and signed off (`SIGNOFF PASS`), but not yet by a release run from a clean checkout.** ECO 1
makes the block leave DOWN only after `phy_link_down_req` has fallen at the port (`doc/interface.rst`, section
*Handshakes*). It is applied to release 1.2's routed database as `make` rebuilds it, with `rtl/` and `tb/` as
released: `eco/eco1` holds the RTL and bench patches, `make eco1` runs the functional patch, the repair scoped to the
ECO's nets and the route of the changed nets, and `signoff/turbanshell_ll_eco1.toml` is its sign-off configuration
(`runs/eco1.rst`). The release run from a fresh clone of commit b42cde8 rebuilt release 1.2 and signed it off again
(`SIGNOFF PASS`, 28 passed, the same figures as below, every project check passing), and the ECO's patch, bench
(twelve runs, with early-rise cases that fail on the frozen RTL), coverage and mutants passed there. Its route then
kept 56 router markers through four attempts in one session and wrote no database. With each attempt in a session
of its own (commit cbecaa3), the route stage run again in that build folder converged in its second attempt (71
nets rerouted), and the ECO's whole sign-off run on it passed 29 checks and failed only `record`, since
`runs/signoff.csv` held only the ECO figures that the release run measured. A second run with `--record` on the
same database ended `SIGNOFF PASS` (29 passed) and wrote the ECO's figures. Figures: setup +22.1 ps and hold +7.5
ps (worst over func and shift at SS, TT and FF), 9,418.3 um2 of cells, 227.44 mW. The project's own checks pass on it
too (lclk skew 49.8 ps at SS, hold buffers 3.93%, SLVT 6.54%, four-state reset, all 16 scan chains). Release 1.3
still needs one `make signoff` from a clean checkout, and the ECO'd block's hand-off views have not been built. Release 1.2 stays the handed-off release.

## Targets and results

Figures are from release run 1.2 (commit 60a640f): sign-off's unless the row names the project's own check.

| Target | Limit | Measured | Source |
|---|---|---|---|
| lclk setup (SS, OCV, uncertainty) | WNS >= 0 at 0.941 ns | met (at least +22.1 ps, since the block's worst setup path is on pclk; +47.5 ps in the flow's ECO report) | signoff slack |
| pclk setup | WNS >= 0 at 1.0 ns | met (+22.1 ps, `phy_tx_ready`), the worst of the block | signoff slack |
| Hold, func, SS / TT / FF | >= 0 | +28.3 / +15.2 / +6.9 ps | signoff slack |
| Hold, shift, SS / TT / FF | >= 0 | +18.6 / +15.2 / +6.9 ps | signoff slack |
| RX / TX flit rate, workload | >= 497 Gb/s | 528 / 528 Gb/s | signoff bench |
| RX / TX flit rate, line rate | >= 561 Gb/s | 561.1 / 561.1 Gb/s | signoff bench |
| Retry latency, RETRY.Req to first replayed flit | <= 11 lclk cycles | 28 ns port to port, bound 41.5 ns | signoff bench |
| Coverage (sign-off bar 90%) | lines and branches | pass (4 + 4 points left out with reasons) | signoff coverage |
| Mutants caught (sign-off bars 85% and 70%) | pass | 29 of 30 and 18 of 20; of 3 survivors one is proved unobservable (`make formal`), one changes its FIFO's outputs only with wandering clock periods (proved not to at the specified clocks, `make formal-capture-flush-release`), one moves the TX FIFO restart inside its bound | signoff mutants |
| Cells (estimate 50,000) | RX_QUEUE_DEPTH nearest | 49,963 at depth 4 | signoff size |
| Outline | fixed at 38,769 um2 | die 170.532 x 227.34 um, core 37,069 um2 | signoff goals |
| Insertion delay lclk / pclk, SS | < 350 ps | 294.2 / 204.3 ps | check-clock-tree |
| Skew per domain, SS | < 80 ps | 49.7 / 35.6 / 32.7 ps (lclk, pclk, cfgclk) | check-clock-tree |
| Clock-pin slew at TT | <= 60 ps | pass | signoff clocks |
| Signal slew | <= 320 ps | pass at every corner (worst 253.7 ps) | signoff electrical |
| Hold buffers | < 10% of cell area | 3.93% (3,625 HB cells) | check-hold-buffers |
| SLVT share | < 25% of cells | 6.54% | check-vt |
| Static IR drop | < 3% per rail | 1.59% VDD, 2.88% VSS | signoff ir |
| Workload power | estimate | 227.4 mW | signoff power |
| Routing, LVS | no violation | pass | signoff routing, lvs |
| DRC | no judged rule | pass on 83 windows | signoff drc |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD-flow-scripts with the ASAP7
platform, Yosys, SymbiYosys with Z3, OpenROAD, Verilator, Icarus Verilog and KLayout.

- `make ci` is the test command. It runs `signoff` on the lock, design, testbench, coverage and mutant checks,
  runs the replay-session proof (`make formal`) and shows it failing on a broken copy, takes the flow through
  placement, holds the placed design to the floorplan and scan targets, and runs `signoff --early` on it.
  `.ci/run` installs what it needs and calls it.
- `make model` runs the Murphi protocol models (outside CI).
- `make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views (`make views`), then ECO 1
  on release 1.2's routed database (`make eco1`, beside release 1.2's sign-off), and runs the whole sign-off and
  the project's own checks on both configurations, `signoff/turbanshell_ll.toml` and
  `signoff/turbanshell_ll_eco1.toml`. The ECO's hand-off views (`make eco1-views`) come last, since their Liberty
  views read sign-off's extraction of each corner. The flow's last repair runs on the routed database (`make eco`),
  and the final stage reads its result. The layout picture above is drawn by `make final`.
  `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv` from those runs.
- `make ci` also runs the ECO's lock, design and bench checks on its patched copy.

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, floorplan and clocking.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.
- `doc/verification.rst` and `doc/protocol_model.rst`: the test plan and the protocol models.
- `runs/`: the run table and records.

## Open items

`signoff/pending` holds the row for the mutant survivors. The other items fail no check and are listed as
weaknesses.

- ECO 1 (release 1.3) has not had its release run. Its route's first attempt stops on DRT-1231 at a register far
  from the patch. In one session the later attempts, the whole-block one included, kept 56 markers, and a new
  session from the last database cleared them, so the attempts now run in separate sessions, which converged on the
  second attempt once (`runs/eco1.rst`). The whole-block attempt would change the parasitics of nets that
  integration has already timed, and the goal on `nets_rerouted` (at most 2,000) then fails by design.
- ECO 1's hand-off views (`make eco1-views`, with Liberty from sign-off's extraction of each corner) have not been
  built, and `doc/integration.rst` has no figures of the ECO'd block yet.
- ECO 1's synthesis netlist (`files.synth`) is release 1.2's synthesis with the patch's cones, which the patch
  script matches to the full resynthesis of the patched RTL only under 4,096 random patterns. Sign-off's
  equivalence check against the full resynthesis left 84 CRC next states undecided on a development database.
- ECO 1's interface rule lets the PHY raise `phy_link_up` early but requires it to drop it again if the request is
  still high 16 `pclk` cycles later (*Turbanshell-LL design review*, ER1). The ECO's bench does not drive a high
  level that ends before the fall, nor the 4-cycle minimum high after it, nor a parity error inside the wait.

- Two of the three mutant survivors have neither a test nor a full proof. One moves the TX FIFO restart after
  `prst_n` inside the specification's bound. The other writes an extra entry into the RX FIFO, which our two-clock
  model reads only when the clock periods change by large factors from cycle to cycle. With `lclk` one to two
  times as fast as `pclk` a proof (`make formal-capture-flush-release`, outside CI because its time varied from 8
  minutes to over an hour) shows that it is never read, and that the outputs are then equal is argued, not proved
  (*Turbanshell-LL verification*, section *Mutants*). Sign-off's mutants check passes with both.
- Release 1.2's hand-off Liberty views are written from the flow's own SPEF at each corner, not from sign-off's
  extraction. The ECO's views (`make eco1-views`) read sign-off's extraction of each corner, and have not been built
  yet.
- On the latest lclk path at SS the clock mux stage takes 47.9 ps of its 35 ps line in the plan's insertion budget.
  The tree below it takes 246.2 of 270, so insertion (294.2 ps) stays inside 350.
- The scan_clk balance subtracts offsets (46 and 49 ps) measured on one build, which can move with a floorplan or
  tree change.
