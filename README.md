# Turbanshell-LL

Turbanshell-LL is the CXL 2.0 68-byte flit link layer, with link-level retry, of a memory-expansion controller. It
takes 528-bit flits from the logical PHY on `pclk`, checks their CRC-16 and unpacks them on `lclk` into the M2S Req
and RwD queues, packs S2M NDR and DRS messages into flits with piggybacked acknowledgments and credits, keeps the
last 256 transmitted flits in a retry buffer of five SRAM macros, and replays them on the peer's request. Two
64-flit crossing FIFOs of nine two-clock macros each sit between `pclk` and `lclk`, and an APB4 slave on `cfgclk`
holds timeouts, thresholds, credits and error counters. The block is hardened flat in ASAP7 at 1.0625 GHz.

![Routed layout of release 1.4 (ECO 2), release run 1.4](runs/routed_eco2.png)

**Status: signed off. Release 1.4 is commit cdab8bb**: release 1.3 with ECO 2, which mends five faults of release
1.3: local APB reads waited through `lrst_n` and, with `lclk` stopped, after `cfgrst_n`; an `lrst_n` made a
`phy_reinit_req` pulse with no request and cleared `RX_DROPS` after an odd number of its writes; a lowered
`RETRY_TIMEOUT` took effect only after the timer wrapped; and the APB read snapshot reloaded through `lrst_n`
(`runs/eco2.rst`, *Turbanshell-LL design review*, section *ECO 2 review*). One
`make signoff SIGNOFF_ARGS=--record` from a clean clone of that commit (release run 1.4, `runs/release_1_4.rst`)
signed off release 1.2 (`SIGNOFF PASS`, 28 passed) and release 1.3 (29 passed) again, ran ECO 2 on release 1.3's
routed database, and signed off the ECO'd block: `SIGNOFF PASS turbanshell_ll_eco2: 29 passed`, among them lock
(the frozen RTL unchanged), rtl, equiv, frozen (ports, pins, pin order, outline, clock tree and placement
unchanged apart from the three new registers and 467 swept gates), goals on the ECO's size, slack in func and
shift at SS, TT and FF, electrical, clocks, DRC, LVS, routing, IR drop, bench, coverage, mutants and gate
simulation. Every project check passes on all three, and the run wrote each release's hand-off views. That run's
build folder held release 1.2's and ECO 1's stages from an earlier, stopped release run whose inputs are the same,
so those stages were not run again; release run 1.3 (commit e2eaf41, `runs/release_1_3.rst`) rebuilt them from
an empty folder. Sign-off's release bars (`--release`) then passed on the ECO'd block of that build (`runs/release_1_4.rst`). Commits after cdab8bb change documents and records only.

ECO 2 is applied the way ECO 1 was: `rtl/` and `tb/` stay as released, `eco/eco2` holds the RTL and bench patches
(applied after ECO 1's), `make eco2` copies the changed cones into release 1.3's routed database, sweeps dead
gates, repairs only the ECO's nets and routes only those (1,029), and `signoff/turbanshell_ll_eco2.toml` is its
sign-off configuration. Its functional patch decides every restructured cone by proof where random patterns agree:
a first layout made without the proof missed 13 bits of the retry timer, which sign-off's rtl check found
(`runs/eco2.rst`). For the integrator, pins, outline, abstract and pin orders are unchanged, the APB, reset and
retry behaviour changes as above, and chain 14 grows by one scan flop (`doc/integration.rst`, section *Release 1.4
(ECO 2)*). Releases 1.2 (commit 60a640f, `runs/release_1_2.rst`) and 1.3 (commit e2eaf41) stay buildable: `make`
rebuilds them exactly, and ECO 1's patches and scripts (`eco/eco1`, `flow/eco`) are part of that build.

## Targets and results

Figures are from release run 1.4 (commit cdab8bb), which signed off releases 1.2, 1.3 and 1.4: sign-off's unless
the row names the project's own check. Release 1.3's figures in this run equal those of release run 1.3.

| Target | Limit | Release 1.4 (ECO 2) | Release 1.3 (ECO 1) | Source |
|---|---|---|---|---|
| pclk setup, the block's worst path (SS, OCV, uncertainty) | WNS >= 0 at 1.0 ns | +22.3 ps (`phy_tx_ready`) | +22.1 ps | signoff slack |
| lclk setup | WNS >= 0 at 0.941 ns | met (at least +22.3 ps) | met (at least +22.1 ps) | signoff slack |
| Setup, func, TT / FF | >= 0 | +152.1 / +207.3 ps | +151.9 / +207.2 ps | signoff slack |
| Hold, func, SS / TT / FF | >= 0 | +28.2 / +15.2 / +7.0 ps | +28.2 / +15.2 / +7.5 ps | signoff slack |
| Hold, shift, SS / TT / FF | >= 0 | +18.3 / +15.2 / +7.0 ps | +19.1 / +15.2 / +7.5 ps | signoff slack |
| RX / TX flit rate, workload | >= 497 Gb/s | 528 / 528 Gb/s | 528 / 528 Gb/s | signoff bench |
| RX / TX flit rate, line rate | >= 561 Gb/s | 561.1 / 561.1 Gb/s | 561.1 / 561.1 Gb/s | signoff bench |
| Retry latency, RETRY.Req to first replayed flit | <= 11 lclk cycles | 28 ns with 21 flits ahead, against 41.5 ns from the specification's formula | the same | signoff bench |
| Coverage (sign-off bar 90%) | lines and branches | 100% lines, 99.5% branches (4 + 4 points left out with reasons) | the same | signoff coverage |
| Mutants caught (sign-off bars 85% and 70%) | pass | 29 of 30 and 18 of 20 | the same | signoff mutants |
| Cells (estimate 50,000) | RX_QUEUE_DEPTH nearest | 50,133 at depth 4 | 49,976 | signoff size |
| Outline | fixed at 38,769 um2 | die 170.532 x 227.34 um, core 37,069 um2 | the same | signoff goals, frozen |
| ECO size | goals of the ECO | 630 cells added (of 1,200), 467 removed (of 800), 0 moved, 0 resized, 1,562 nets rerouted (of 2,500) | 20 added, 5 removed, 0 moved, 0 resized, 96 nets rerouted | signoff frozen, goals |
| Insertion delay lclk / pclk, SS | < 350 ps | 294.5 / 204.4 ps | 294.5 / 204.4 ps | check-clock-tree |
| Skew per domain, SS | < 80 ps | 49.3 / 35.5 / 33.2 ps (lclk, pclk, cfgclk) | 49.8 / 35.5 / 32.7 ps | check-clock-tree |
| Clock-pin slew at TT | <= 60 ps | pass (worst 31.5 ps) | pass (31.4 ps) | signoff clocks |
| Signal slew | <= 320 ps | pass at every corner (worst 307.4 ps, at SS on a release register's output that the ECO's cells now load too) | pass (253.7 ps) | signoff electrical |
| Hold buffers | < 10% of cell area | 3.93% (3,637 HB cells) | 3.93% (3,627 HB cells) | check-hold-buffers |
| SLVT share | < 25% of cells | 6.52% | 6.54% | check-vt |
| Static IR drop | < 3% per rail | 1.59% VDD, 2.88% VSS | the same | signoff ir |
| Workload power | estimate | 227.45 mW | 227.44 mW | signoff power |
| Routing, LVS | no violation | pass | pass | signoff routing, lvs |
| DRC | no judged rule | pass | pass | signoff drc |

Release 1.2's mutant survivors stand in releases 1.3 and 1.4 too: of the 3, one is proved unobservable
(`make formal`), one changes its FIFO's outputs only with wandering clock periods (proved not to at the specified
clocks, `make formal-capture-flush-release`), and one moves the TX FIFO restart inside its bound.

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD-flow-scripts with the ASAP7
platform, Yosys, SymbiYosys with Z3, OpenROAD, Verilator, Icarus Verilog and KLayout.

- `make ci` is the test command. It runs `signoff` on the lock, design, testbench, coverage and mutant checks,
  runs the replay-session proof (`make formal`) and shows it failing on a broken copy, takes the flow through
  placement, holds the placed design to the floorplan and scan targets, and runs `signoff --early` on it.
  `.ci/run` installs what it needs and calls it.
- `make model` runs the Murphi protocol models (outside CI).
- `make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views (`make views`), then ECO 1
  on release 1.2's routed database (`make eco1`) and ECO 2 on release 1.3's (`make eco2`), one after the other
  beside the sign-off runs, and runs the whole sign-off and the project's own checks on the three configurations,
  `signoff/turbanshell_ll.toml`, `signoff/turbanshell_ll_eco1.toml` and `signoff/turbanshell_ll_eco2.toml`. Each
  ECO's hand-off views (`make eco1-views`, `make eco2-views`) come after its sign-off run, since their Liberty
  views read sign-off's extraction of each corner. The flow's last repair runs on the routed database (`make eco`),
  and the final stage reads its result. The layout picture above is drawn by `make final`.
  `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv` from those runs.
- `make ci` also runs ECO 2's lock, design and bench checks on its patched copy, which carries ECO 1's patches
  too (`make bench-signoff-eco1` runs ECO 1's alone).
- `make eco2-compare` does the same for releases 1.3 and 1.4.
- `make eco1-compare`, after `make signoff`, prints the before-and-after tables of the two sign-off runs and of
  the two releases' Liberty views, and fails if the abstract or a pin-order file differs between the releases
  (`make eco1-compare-fail-demo` shows it failing on a moved pin).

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

- ECO 2 leaves the worst signal slew at 307.4 ps at SS, of the 320 ps limit (release 1.3: 253.7), at `_76425_/B`
  on net `_02283_`: the output of the release register `u_apb_regs.transaction_index[2]` (an x1 scan flop), which
  the ECO's copied cones now load too (28 loads). The patch's repair holds every net that feeds a release cell, so
  it left that net unbuffered.
- A write to `RX_DROPS` that `lclk` takes just before an `lrst_n` can lose its clear while the access
  completes, and a write that waits across `lrst_n` can too when `pclk` is more than 1.5 times slower than
  `lclk`; both are stated in the interface and not driven by the bench (*Turbanshell-LL design review*, EC4 and
  EC5). A `cfgrst_n` that meets the end of an `lrst_n` can let `lclk` take a mixed configuration until the
  refresh that follows (EC8). The bench sees a copy whose APB acknowledge is cleared by `lrst_n` again only
  through a lowered `RETRY_TIMEOUT`, the one write whose effect leaves the block before the reset, and it allows
  an access taken before the reset until the release to complete, a bound that the interface does not give.

- ECO 1's route: its first attempt stops on DRT-1231 at a register far from the patch
  (`u_tx_pack.out_payload[190]`), in every run so far, and the second, in a session of its own with 27 more nets
  freed, converges. Why that pin loses its access point is not traced; the router is known to do this on a routed
  database with nets that were not touched, and freeing the nets beside the pin clears it. The whole-block fourth
  attempt, not needed so far, would change the parasitics of nets that integration has already timed, and the goal
  on `nets_rerouted` (at most 2,000) would then fail by design (`runs/eco1.rst`).
- ECO 1's synthesis netlist (`files.synth`) is release 1.2's synthesis with the patch's cones, which ECO 1's patch
  script matches to the full resynthesis of the patched RTL only under 4,096 random patterns (ECO 2's script
  proves the match). Sign-off's
  equivalence check against the full resynthesis left 84 CRC next states undecided on a development database.
- ECO 1's interface rule lets the PHY raise `phy_link_up` early but requires it to drop it again if the request is
  still high 16 `pclk` cycles later (*Turbanshell-LL design review*, ER1). The ECO's bench does not drive a high
  level that ends before the fall, nor the 4-cycle minimum high after it, nor a parity error inside the wait.
- ECO 1 changes chain 14's `scan_out` from the complement of the bit shifted in to the bit itself (its length
  goes from 875 to 876), so the tester's patterns for chains 0 and 14 change with release 1.3.
- Two of the three mutant survivors have neither a test nor a full proof. One moves the TX FIFO restart after
  `prst_n` inside the specification's bound. The other writes an extra entry into the RX FIFO, which our two-clock
  model reads only when the clock periods change by large factors from cycle to cycle. With `lclk` one to two
  times as fast as `pclk` a proof (`make formal-capture-flush-release`, outside CI because its time varied from 8
  minutes to over an hour) shows that it is never read, and that the outputs are then equal is argued, not proved
  (*Turbanshell-LL verification*, section *Mutants*). Sign-off's mutants check passes with both.
- Release 1.2's hand-off Liberty views are written from the flow's own SPEF, and release 1.3's from sign-off's
  extraction of each corner. In release run 1.3 the two SPEFs differ only in their date line, and release 1.2's
  views written again from sign-off's extraction are byte for byte the same, so the difference is in the procedure
  only. Sign-off extracts every corner with one rule set, so every view carries the same wire parasitics.
- On the latest lclk path at SS the clock mux stage takes 47.9 ps of its 35 ps line in the plan's insertion budget.
  The tree below it takes 246.5 of 270 in release 1.3 (246.2 in 1.2), so insertion (294.5 ps) stays inside 350.
- The scan_clk balance subtracts offsets (46 and 49 ps) measured on one build, which can move with a floorplan or
  tree change.
