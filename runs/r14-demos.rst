R14 failure demonstrations on the release 1.1 build
===================================================

Every own check must be seen failing once on a bad input. Runs R07, R08 and R10 had shown this for the scan
shift, the density report and the view check, and the floorplan check had only stopped on a DEF that it
could not read. R14 shows the rest on a copy of run R12's build of release 1.1, in a clean clone at commit
a89169e, at 4 threads. Each bad input is a copy of a built file with one fault, put in the place of the
original, and each check ran through its own make target. The build was restored from R12's files after
each run. On the files as built, the final proof, the reset simulation of the base, the shift simulation
of the ECO and the clock report of the tree stage passed in this run, and every check passed in run R12.

Commands
--------

The final stages were kept from being remade (``-o``), since the stamps of R12 name 8 threads::

    make -o build/neman_pu/final/neman_pu.gds equivalence-final THREADS=4
    make -o build/neman_pu/eco/final/neman_pu.gds equivalence-eco THREADS=4
    make -o build/neman_pu/final/neman_pu.gds clock-report THREADS=4
    make -o build/neman_pu/eco/final/neman_pu.gds clock-report-eco THREADS=4
    make -o build/neman_pu/orfs/results/ihp-sg13g2/neman_pu/base/5_1_grt.odb channel-overflow THREADS=4
    make -o build/neman_pu/eco/final/neman_pu.gds channel-overflow-eco THREADS=4
    make -o build/neman_pu/place/neman_pu.def -o build/neman_pu/floorplan/neman_pu.def check-floorplan THREADS=4
    make -o build/neman_pu/eco/final/neman_pu.gds -o build/neman_pu/floorplan/neman_pu.def check-floorplan-eco THREADS=4
    make scan-shift SIM_NETLIST=../bad/eco_chaincut.v
    make reset-x SIM_NETLIST=../bad/final_noreset.v
    make -o build/neman_pu/final/neman_pu_filled.gds antenna-strict THREADS=4
    make -o build/neman_pu/eco/final/neman_pu_filled.gds antenna-strict-eco THREADS=4
    python3 flow/density_report.py build/neman_pu/final/neman_pu.gds --threads 4 --chip-layers TopMetal2
    make closure-paths THREADS=4

Bad inputs and results
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - check
     - bad input
     - result
   * - equivalence-final
     - base netlist, the nand2 that drives out_valid_reg's D made a nor2
     - not equivalent at out_valid, the changed gate named as the suspect, 80 s
   * - equivalence-final
     - drivers of out_data[5] and out_data[6] swapped
     - not equivalent at out_data[5], 86 s
   * - equivalence-final
     - address bits 0 and 1 of SRAM u_a0 swapped
     - not equivalent at that SRAM's A_ADDR[0] pin, 88 s
   * - equivalence-final
     - test mode's reset bypass fed from the synchronizer in place of rst_n
     - job functional equivalent, job test_mode not equivalent at in_ready, 143 s
   * - equivalence-eco
     - the base's final netlist as the ECO's
     - not equivalent at out_data[33], 76 s
   * - equivalence-eco
     - the nor2 that feeds seed 0's saturation flag made a nand2
     - not equivalent at out_data[11], the gate named as the suspect, 83 s
   * - clock-report, clock-report-eco
     - database of the tree stage with two accumulator leaves merged, in place of the final one
     - fanout and accumulator leaf over their limits, 12 sinks
   * - channel-overflow, channel-overflow-eco
     - router's report with one gcell of overflow 2 added in channel 0
     - channel 0 fails
   * - check-floorplan
     - placed DEF with SRAM u_a1 moved 5 µm east
     - 2 faults: out of line, 18 cells in a halo
   * - check-floorplan-eco
     - routed ECO DEF with the scan link into g_seed_4.u_seed_accumulator.seed_row_0_reg cut
     - 214 faults: chain 6 open, 212 flip-flops on no chain, lengths 212 apart
   * - scan-shift
     - ECO netlist with the same link tied low
     - 3 errors, 4,402 of 5,032 flip-flops seen
   * - reset-x
     - base netlist, u_output_stage.count_0_reg without its reset
     - 34 cycles with an unknown control output
   * - antenna-strict, antenna-strict-eco
     - small GDS with two gates under 100 µm of Metal2, one net without diffusion, the other with
       diffusion joined only through Metal3
     - 12 markers on both nets (ratio 465.4, limit 200), where the kit's deck marks only the first
   * - density report
     - the unfilled final GDS
     - seven layers below the kit's rules
   * - closure-paths
     - the sign-off's parasitics missing
     - the target stops before timing

Each proof gave its verdict within two and a half minutes, and the equivalence checker named the
first output or SRAM pin that differed. Where a single gate had changed, it named that gate as the one
change that would mend every difference. The changed reset bypass of test mode passed the functional job,
which holds test_mode low, and failed the test_mode job, so each of the two jobs is needed.

The merged clock leaves::

    FAIL largest clock fanout             12.000 loads, limit 8 loads
    FAIL largest accumulator leaf         12.000 sinks, limit 6 sinks
    clock report slow: 2 faults

The same database before the merge passed at both corners, so the failure is the merge's. A routed final
database with the merged leaves could not be used, because the extraction refuses a net whose wires no
longer reach its pins and the report stops there.

The cut scan link, in the floorplan check and in the shift simulation::

    FAIL chain 6 does not end at scan_out[6]
    FAIL chain lengths 629 629 629 629 629 629 417 629 differ by 212
    floorplan check: 214 faults

    chain 6: -1 flip-flops
    chains hold 4402 flip-flops, the netlist has 5032 to chain
    SCAN FAIL: 3 errors

The stricter antenna deck marked both test nets, where the kit's own deck on the same GDS marked only the
one without diffusion::

    Ant.b_Metal2 at (0.50, 0.25) ratio 465.4 limit 200 -/- net - FAIL
    Ant.b_Metal2 at (0.50, 20.25) ratio 465.4 limit 200 -/- net - FAIL
    antenna_strict: 12 markers, 12 over the limit, 0 nets

The unfilled GDS gave the density report's failure of run R07 again::

    density FAIL: Activ, Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1

What did not fail
-----------------

``make closure-paths`` judges no slack. With the clock period cut from 7.128 ns to 6.0 ns it printed a
register-to-register slack of −1.029 ns and SRAM read paths at −0.683 ns, and passed. With the ECO's
parasitics in place of the base's it passed with warnings of missing pins. It fails only where the
parasitics are missing or the timer stops.

``make reset-x`` passed a netlist in which the staged jet threshold's bit 3
(``u_input_stage.stage_threshold_3_reg``) had lost its reset, since its default reaches the ports only
through an event and the simulation keeps the inputs idle. The final proof on that netlist ended without a
verdict after 11 minutes, which fails the target but gives no counterexample.

Sign-off fault
--------------

With a ``[[fault]]`` entry added to a copy of each configuration, ``signoff run --only faults`` planted the
swapped outputs in a copy of the base build and the base netlist in place of the ECO's. Each proof passed
on the clean copy and failed on the faulty one, in 3 minutes 9 seconds for the base and 3 minutes 31
seconds for the ECO::

    PASS  faults       1 of 1 items passed, 188 s
    PASS  faults       1 of 1 items passed, 209 s

Not checked: the view check, whose wrong-corner and wrong-mode failures are those of run R10, and the
density report inside ``make fill``, which was run by hand on the unfilled GDS.
