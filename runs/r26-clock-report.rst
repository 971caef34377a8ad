R26 clock report on the sign-off's extraction
=============================================

The clock report had timed the tree on the router's own extraction at nominal RC, with the router
database's via resistance, a tenth of the kit's, while the README gives its figures at the slow corner's
maximum RC. This run built the layouts of release 1.3 and measured them with the clock report of commit
58cb162, which reads the extraction of the views and the fill check: the final DEF extracted with the kit's
technology LEF and rules (``flow/extract.tcl``), the capacitance 1.12 times nominal at slow and 0.88 times
at fast.

Commands
--------

On a new machine, in a fresh build folder, at 8 threads::

    make eco THREADS=8          # at 78357cb: base and ECO layouts, 224 s
    make clock-report           # at 58cb162, on those layouts
    make clock-report-eco

The bad inputs below were given to ``flow/clock_report.tcl`` directly, with the environment that the make
target sets, on the base's slow extraction written by ``flow/extract.tcl``.

The layouts are those of run R24: the ECO script reported the same 240 cells added, 6 removed and none
resized or moved, and run R27 signs off the same figures at commit 58cb162.

Figures
-------

Late arrivals of the rising edge with the 5% derate, over 5,047 sinks (5,059 in the ECO) including the eight
SRAM clock pins. "Nominal" is the clock report of run R24; "sign-off" is this run's. Insertion delay and skew
are taken with sg13g2_buf_4 driving clk, as the constraints drive it; "undriven" is the latest arrival from
an undriven clk pin.

========  ======  ========================  =========================  ==========
revision  corner  nominal: insertion, skew  sign-off: insertion, skew  undriven
========  ======  ========================  =========================  ==========
base      slow    2.292 ns, 0.356 ns        2.420 ns, 0.432 ns         2.363 ns
base      fast    1.003 ns, 0.164 ns        1.091 ns, 0.220 ns         1.070 ns
ECO       slow    2.295 ns, 0.358 ns        2.428 ns, 0.440 ns         2.371 ns
ECO       fast    not recorded              1.094 ns, 0.222 ns         1.074 ns
========  ======  ========================  =========================  ==========

Both limits hold at the slow corner: 2.428 ns against 2.7 ns and 0.440 ns against 0.6 ns at worst. The
kit's via resistance and the maximum capacitance add 128 ps to the base's latest arrival, at
``u_event_store.read_data_24_reg``, and 51 ps to its earliest, an SRAM clock pin on a tap of its own, so the
skew grows by 76 ps. The undriven figures equal the late clock latency of the slow and fast Liberty views of
run R24 (2.363 ns and 1.070 ns for the base, 2.371 ns for the ECO at slow), so the chip reads one
insertion delay from the report and the views; the constraints' driver on clk adds 57 ps at slow.

Bad inputs
----------

========================================================  ==================================================
input                                                     result
========================================================  ==================================================
extraction without the clk net and 11 nets of the trunk   ``FAIL 12 clock drivers have no extracted
                                                          parasitics``, exit 1 (the arrivals read 2.415 ns,
                                                          5 ps early)
extraction cut off after 3 MB                             STA-1670 syntax error, exit 1
no extraction file                                        STA-1640, exit 1
constraints without set_driving_cell                      ``FAIL ... sets no port driver``, exit 1
insertion limit of 2.4 ns                                 ``FAIL insertion delay 2.420 ns, limit 2.4 ns``,
                                                          exit 1; the nominal figure, 2.292 ns, passed it
========================================================  ==================================================

Not run here: the sign-off and the other own checks, which run R27 runs at commit 58cb162.
