# Moorland-RSU

Moorland-RSU reassembles fragmented ESP datagrams for a 200G security NIC and
stages them for the decrypt engine. Fragments arrive on a 256-bit AXI4-Stream
port, are spread over eight identical slices by a hash of the tunnel index and
the identification, and are stored in sixteen 256x64 SRAMs per slice until
they cover their datagram. Complete datagrams leave on a second 256-bit port,
round-robin across the slices. The design is built in ASAP7 for 1.06 GHz:
the slice `rsu_slice` is hardened once and placed eight times in the top
`rsu_top`, which holds the dispatch and drain spine and the register block.

![placed slice](runs/pictures/slice_place.png)

The placed slice (run `place-1`): sixteen macros in four lane columns at the
north edge, the logic below them, and the pins on the south (spine) edge.

## Targets and results

Figures come from the run named in each row; the runs are described in
[runs/README.rst](runs/README.rst).

| target | limit | result | run | commit |
|---|---|---|---|---|
| 4 KB drain, slice bench `drain4k` | at most 170 cycles | 127 | `function-6` | 48c5066 |
| first drain beat after the last fragment beat, slice bench `latency` | at most 12 cycles | 12 | `function-6` | 48c5066 |
| 4 KB drain at the top, top bench `drain4k` | at most 170 cycles | 128 | `function-5` | 75738c7 |
| slice bench, 12 runs | all pass | all pass | `function-6` | 48c5066 |
| top bench, 11 runs | all pass | all pass | `function-5` | 75738c7 |
| slice mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `function-3` | 255f373 |
| top mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `function-4` | 75738c7 |
| slice placed setup at SS, func, ideal clocks | within 5% of 943 ps (about -47 ps) | +25.3 ps | `place-1` | adabc65 |
| slice hold at FF before repair | repaired | -12.6 ps, 1,320 hold cells | `place-1` | adabc65 |
| top placed setup at SS, func, ideal clocks | within 5% of 943 ps | +45.1 ps, hold +7.1 ps | `place-2` | adabc65 |
| slice utilization (cells, taps, macros over core) | 54% | 52.1% | `place-1` | adabc65 |
| SLVT share | at most 32% | slice 6.1%, top 2.1% | `place-1`, `place-2` | adabc65 |
| slice cells | planned 26,000 | 44,667 synthesized, 45,005 placed | `place-1` | adabc65 |
| top cells of its own | planned 12,000 | 27,985 synthesized, 31,125 placed | `place-2` | adabc65 |
| static IR drop, virus power x 1.25 | 3% per rail (2.4% at 1x; slice 0.6%, top 1.8%) | not run | | |
| clock buffers and inverters in that run | 2.5% (2.0% at 1x) | not run | | |
| insertion delay | slice 350 ps, top port 595 ps | not run | | |
| skew | slice 80 ps, chip-wide 100 ps | not run | | |
| setup and hold in both modes after the grid | closed | not run (no clock tree or routing yet) | | |

## What is closed and what is open

Closed: the specification, the interface and the review table; the reference
model; the RTL of both levels at full size with `RANGES` set to 6 from the
synthesized counts; both benches passing on the RTL through `signoff`, with the
mutants of both levels inside the bars; the flow of both levels through detailed
placement on the designed floorplans, with scan flops, stitched chains and
placed timing inside 5% of the period; continuous integration.

Open: clock trees, routing, GDS and the full sign-off at both levels (no full
`signoff run` has been made yet, and the checks that continuous integration
runs all pass, so there is no pending list); IR drop and its maps; the flat timing,
insertion-delay and skew scripts; the scan shift and four-state simulations;
coverage; RTL freeze. The slice is about 1.7 times the
planned instance count and the top's own logic 2.3 times; the synthesized
counts for each `RANGES` are in [runs/ranges.rst](runs/ranges.rst). Nothing is
signed off.

## Tools

The flow needs the installed `signoff` command, which is the project's
sign-off (only its SIGNOFF PASS signs a level off), OpenROAD, Yosys with
`read_slang`, Verilator 5, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

The test command is `make check`, which `.ci/run` calls. It runs
`signoff run --only lock,design,bench,mutants` at both levels, the slice flow
through detailed placement with the floorplan and scan check, `signoff run
--early` on the placed slice and on the synthesized top, and prints one line
per step and a count of passed and failed steps.

Main targets (each stage saves a database under `build/LEVEL/` and is redone
when the content of its inputs changes):

| target | result |
|---|---|
| `make slice-place` | slice synthesized, floorplanned, gridded, scan-swapped, placed and stitched, with its timing report |
| `make slice-check` | the floorplan and scan targets held on the placed slice |
| `make top-views` | the slice's LEF and Liberty, one corner per session |
| `make top-timing` | the top placed on the slice's views, with its timing report |
| `make slice-image top-image` | layout pictures |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, the top and the common wrappers |
| `model/` | the reference model and the SRAM model |
| `tb/` | the slice and top benches |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make files |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | the runs table, run records and pictures |
| `scripts/` | the floorplan check and the continuous-integration steps |
