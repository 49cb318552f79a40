# Moorland-RSU

Moorland-RSU reassembles fragmented ESP datagrams for a 200G security NIC and
stages them for the decrypt engine. Fragments arrive on a 256-bit AXI4-Stream
port, are spread over eight identical slices by a hash of the tunnel index and
the identification, and are stored in sixteen 256x64 SRAMs per slice until
they cover their datagram. Complete datagrams leave on a second 256-bit port,
round-robin across the slices. The design is built in ASAP7 for 1.06 GHz:
the slice `rsu_slice` is hardened once and placed eight times in the top
`rsu_top`, which holds the dispatch and drain spine and the register block.

![routed slice](runs/pictures/slice_final_route-25.png)

The signed-off slice of main's RTL (run `route-25`; release 1.0's, run `route-15`, is in [runs/pictures/slice_final_route-15.png](runs/pictures/slice_final_route-15.png)): sixteen macros in four lane columns at the north edge, the logic below them and the pins on the south (spine) edge. Its clock tree drawn over its placement is in [runs/pictures/slice_clock_tree_route-15.png](runs/pictures/slice_clock_tree_route-15.png), the routed top of main's RTL, run `route-28` (without its M8 and M9 straps), in [runs/pictures/top_final_route-28.png](runs/pictures/top_final_route-28.png) (release 1.0's, run `route-21`, in [runs/pictures/top_final_route-21.png](runs/pictures/top_final_route-21.png)), and the IR maps at 1.25 times virus power, with the note on each hot spot, in [doc/hot_spots.rst](doc/hot_spots.rst).

## Targets and results

Each figure names its run and the commit that built it; the runs are
described in [runs/README.rst](runs/README.rst). Rows marked as estimates
rest on placement or global-route parasitics or on the abstract SRAM model.

| target | limit | result | run | commit |
|---|---|---|---|---|
| 4 KB drain, slice bench `drain4k` | at most 170 cycles | 127 | `signoff-17` | 22c5bbe |
| first drain beat after the last fragment beat, slice bench `latency` | at most 12 cycles | 12 | `signoff-17` | 22c5bbe |
| slice bench (12 runs), coverage of lines and branches | all pass, 90% | all pass, 99.78% and 99.48% | `signoff-17` | 22c5bbe |
| top bench (12 runs), coverage | all pass, 90% | all pass, 99.82% and 99.58% | `signoff-17` | c84fb3d |
| mutants, slice | 85%, 70% in control | 30 of 30, 19 of 20 in control (survivor: `!job_busy` stuck at 1 in the aging sweep's `slow_done`, equivalent) | `signoff-17` | 22c5bbe |
| mutants, top | 85%, 70% in control | 29 of 30 (survivor 21 is caught by `make counter-proof`, which CI runs), 19 of 20 in control (survivor 108 in slice 7's drain output is equivalent, by the drain proof's invariant) | `signoff-17` | c84fb3d |
| slice setup and hold, extracted, sign-off | not negative | +4.8 ps at SS (`flush_context[0]` to the slow path's `candidate_end[2]`), +2.8 ps at FF (a scan input of the fragment pipe) | `signoff-17` | 22c5bbe |
| slice clock-pin slew at TT | 60 ps | 44.0 ps | `signoff-17` | 22c5bbe |
| slice data-pin slew (Liberty) | 0.32 ns | 0.2575 ns at SS, 0.2277 ns at FF | `signoff-17` | 22c5bbe |
| slice insertion delay from its pin, at SS | 350 ps (budget 250 ps) | mean 265.9 ps (sign-off); tree stage 269.8 to 347.3 ps | `signoff-17`, `route-25` | 22c5bbe |
| slice skew, at SS | 80 ps (budget 60 ps) | 69.0 ps (sign-off's clock_skew figure) | `signoff-17` | 22c5bbe |
| hold cells in the slice | under 3,000 | 1,315 inserted (1,274 at the tree stage, 41 at global route) | `route-25` | 22c5bbe |
| slice detailed route | no violation | 0 after 41 passes, 4,474 s at 8 threads | `route-25` | 22c5bbe |
| slice static drop, virus power | 0.6% per rail | VDD 0.374%, VSS 0.335% | `signoff-17` | 22c5bbe |
| slice power, virus run (estimate) | SRAMs at least 3.0 mW each | 70.55 mW, SRAMs 3.002 to 3.004 mW | `signoff-17` | 22c5bbe |
| slice utilization (project script) | 54% | 53.14% | `signoff-17` | 22c5bbe |
| SLVT share | at most 32% | slice 5.6%, top 5.4% | `signoff-17` | 22c5bbe, c84fb3d |
| full `signoff run`, slice | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks, on route-25 (release 1.0: 28, 29 with the release bars) | `signoff-17` | 22c5bbe |
| top trunk to the slice pins, at SS | 330 ps | 330.3 to 349.1 ps extracted (each slice's latest arrival from the port less its latest from its pin, flat script) | `signoff-17` | c84fb3d |
| top port registers, distance from their mean at SS | 47.15 ps (5% of the period) | 19.7 ps, mean 581.7 ps | `signoff-17` | c84fb3d |
| top setup and hold, extracted, sign-off | not negative | +4.1 ps at SS (`out_tready` to an egress gate copy's enable), +3.1 ps at FF (a scan hop) | `signoff-17` | c84fb3d |
| top clock-pin slew at TT | 60 ps | 44.8 ps, 0 of 7,595 pins over | `signoff-17` | c84fb3d |
| top detailed route | no violation | 0 after 42 passes, 6,513 s at 14 threads; no ECO route needed | `route-28` | c84fb3d |
| full `signoff run`, top | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, on route-28 in `make signoff` (release 1.0: 29, 30 with the release bars) | `signoff-17` | c84fb3d |
| top static drop, each slice as one current | 1.8% per rail | VDD 1.42%, VSS 1.55% (M8 and M9 every 6 um) | `signoff-17` | c84fb3d |
| summed static drop at 1.25 times virus power | 3% per rail, clock cells 2.5% | 1.46% and 1.43%, clock cells 1.46% and 1.43% | `signoff-17` | c84fb3d |
| flat insertion, skew, setup and hold across both levels | 595 ps, 100 ps (80 ps in a slice), not negative | 683.2 ps at SS; 76.6 ps in a slice and 100.0 ps chip-wide at SS, 117.0 ps chip-wide at FF; setup -13.9 ps, hold +2.8 ps (release: 707.6 ps, 142.3 ps, -37.7 ps, -0.7 ps in `signoff-10`) | `signoff-17` | c84fb3d |
| die power, virus run (estimate) | | 572.00 mW | `signoff-17` | c84fb3d |
| continuous integration, clean clone | about 20 minutes | 927 s on 15 cores, 12 of 12 steps pass, empty `HOME` | `ci-9` | 6971f45 |

## Status

Release 1.0 (see [doc/release.rst](doc/release.rst)) is the slice of
route-15 and the top of route-21, built by the flow of commit e334b44. Its
RTL has four defects that main has since mended: a register reset in the
cycle after `reg_ack` rose hung the register port, a request held from
power-up was never taken from half the power-up states, the reset
synchronizers' asynchronous assertion reached synchronous logic (a register
reset could execute a stale BIST start, a core reset could hold `in_tready`
or `out_tvalid` one cycle more), and an open context aged while BIST waited
for an idle slice lost its flush. The slice's mend is commit ce60699, the
top's f1c16f4; the reset timing at the ports changed with them, as the
interface's Ports around reset gives.

- **Closed:** `make signoff` at commit c84fb3d (run signoff-17) signs off
  both levels of main's RTL: the slice of route-25 gives SIGNOFF PASS with
  28 checks (setup +4.8 ps, hold +2.8 ps), and the top of route-28, built
  from synthesis with the mended register port, SIGNOFF PASS with 29
  checks (setup +4.1 ps, hold +3.1 ps, clock-pin slew 44.8 ps at TT). Scan
  shift, the reset check, the summed drop at 1.25 times virus power, the
  SLVT shares, utilization and SRAM power pass in the same run. Make
  rebuilt nothing in it, since every stage stamp matched the layouts of
  route-25 (from an empty build folder) and route-28 (every top stage from
  synthesis). Release 1.0's two levels stay signed off on their own (runs
  signoff-10 and release-1).
- **Open:** the design is not signed off as a whole. In signoff-17 the flat
  scripts miss insertion from the port (683.2 ps against 595), chip-wide
  skew at FF (117.0 ps against 100) and flat setup (-13.9 ps at a scan
  input's port budget), as [signoff/pending](signoff/pending) lists with
  the earlier attempts. The skew in a slice (76.6 ps) and chip-wide at SS
  (100.0 ps) are now within their limits. The slice's detailed route runs
  at the thread count on make's command line, not at its pin (see the
  flow's slice makefile).

## Tools and tests

The flow needs the installed `signoff` command, which is the project's
sign-off (only its SIGNOFF PASS signs a level off), OpenROAD and its `sta`,
Yosys with `read_slang`, SBY with z3, Verilator 5, Icarus Verilog, KLayout,
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

The test command is `make check`, which `.ci/run` calls. It runs `signoff
run --only lock,design,bench,coverage,mutants` at both levels, the counter
proof and its fault case, the power-up bench of the register port (`make
reg-powerup`), the slice flow through detailed placement with the floorplan
and scan check, the reset reach check on the synthesized top with its fault
case (`make reset-reach reset-reach-fault`), and `signoff run --early` on
the placed slice and the synthesized top, sharing 15 cores among the steps
(`CHECK_CORES` sets another count).

| target | result |
|---|---|
| `make slice-final` | the slice from synthesis to GDS, ECO included |
| `make top-final` | the top from synthesis to GDS on the routed slice's views |
| `make signoff` | both levels built, `signoff run` at each, and the project's scripts |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and one SDC per mode of both levels under `build/handoff/` |
| `make virus-activity` | sign-off's power and ir on the virus run at both levels, with each level's activity script |
| `make signoff-faults ir-sum-fault scan-shift-fault scan-shift-enable-fault reset-x-fault counter-proof-fault reset-reach-fault` | each project script seen failing on a bad input |
| `make reg-powerup` | a register request held from power-up, from 18 power-up states (Verilator's random reset) |
| `make reset-reach` | each reset pin reaches one reset register's data input (and, for `reg_rst_n`, `reg_ack` and the one register that records it) on the synthesized top |
| `make slice-tree-image slice-final-image top-final-image` | pictures of the slice's clock tree and of the routed layouts |

The folders hold the RTL (`rtl/`), the reference and SRAM models (`model/`),
the benches and proofs (`tb/`), the constraints (`constraints/`), the flow
(`flow/`), the sign-off configurations and locked limits (`signoff/`), the
specification, interface, integration notes and review (`doc/`), the runs
(`runs/`), the project's scripts (`scripts/`) and the bad inputs that they
must reject (`tests/cases/`).
