Neman-PU verification plan
==========================

The RTL is checked against the reference model (``model/neman_pu_model.py``), which is cycle-accurate at
the ports. The case generator (``model/gen_cases.py``) builds each bench run as a stimulus file and the
model's expected outputs, both committed under ``tests/cases``. The testbench (``tb/neman_pu_tb.sv``)
drives one run, selected with ``+test=NAME``, and compares ``in_ready``, ``out_valid``, ``out_last`` and
``out_data`` at every cycle. The bench, its line and branch coverage and its mutants are judged by the
sign-off command, and the model's own tests run under pytest.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - stimulus
     - checked in particular
   * - workload
     - 112 back-to-back events of random backgrounds and deposits, random packets in the idle edges
     - throughput (21 cycles an event) and latency
   * - reset
     - resets during input, during a beat train, while queued words wait and during release, with the
       inputs changing in reset
     - every output register after reset, defaults restored
   * - malformed
     - every framing cause, at every slot edge where it can occur, stray trains and starts inside them
     - status words, dropped and kept events, event numbers
   * - packets
     - a packet every cycle, unknown addresses, unused bits set, a packet in the cycle before a start,
       event words with ``in_cfg``, and the queue filled against beat trains
     - acknowledgements, queue order and depth
   * - corners
     - empty, flat and full-scale events, row and column ties, phi wrap, eta edges, fewer maxima than
       seeds, rho above the window sums, bin_shift 0 and odd areas
     - seed selection and subtraction at the limits
   * - dr1, dr2, dr4, dr6, dr7, dr9
     - the cases of the design review (*Neman-PU design review*), with those of DR14 in the second half
       of dr1
     - the fault of each row
   * - density
     - 64 events whose region medians sit at the edge of a bin, at every bin_shift
     - the median search and the window removal

The bench passes when no run gives a mismatch, and the sign-off command judges its line and branch coverage
and its mutant scores against its bars. The netlists are checked by the equivalence of the placed netlist
with the RTL, by the scan shift simulation of the chains and by the four-state reset simulation.

Saturation ECO runs
-------------------

The ECO is not built yet. Its patched bench runs every run above with the patched model, where no
element is saturated and nothing may change, and adds one run for these cases:

- EM ET 255 at row 3, column 10 and ET 5 at row 3, column 9 (*Neman-PU design review*, DR11). The seed
  falls on the empty element at row 2, column 9, and the jet is sent subtracted, as 254 with the default
  configuration.
- A seed element with EM ET 255, and one with hadronic ET 255, each sent as 0xFFFF, also with a
  jet_threshold above the jet's subtracted ET.
- A saturated seed element in column 31, the last column that can hold a seed, so its flag is set at edge 43.
- Events *e* and *e* + 1 back to back, where only *e* has a saturated seed element, and the reverse. The
  beats of *e* leave at edges 49 to 51, after the accumulators have taken the seeds of *e* + 1 at edge 48,
  so *e* must still report 0xFFFF and *e* + 1 must not (*Neman-PU design review*, DR15).
- A saturated element that is not a seed element, next to a seed, sent subtracted.

The ECO's layout is signed off again with the same limits, and its netlist is proved equivalent to the
patched RTL.
