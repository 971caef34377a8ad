R21 release 1.3 base and ECO margin
===================================

Release 1.2's ECO revision signed off at +0.003 ns of setup, and with its fill extracted it failed by
0.087 ns (run R20). Its worst path ran from ``u_event_store.read_data_16_reg/Q``, which drove 344 fF of wire
from its channel to the band sums and the ECO's flag tap, straight into ``band_sum_34``. These runs rebuilt
the base with the read bus buffered and the reset built as a tree, then the ECO on it with setup repaired to
a margin, each judged by the sign-off's slack, power and placement checks (``--only``) and by
``make fill-timing``, at 8 threads.

Base
----

A read register whose functional loads lie more than 100 µm away after placement now drives them through an
sg13g2_buf_4 beside it, held from repair (107 registers). The synchronized reset, which repair had made a
chain of 57 slew buffers up to 23 deep, is built after global placement as a tree of 37 buffers: 32 leaves of
at most 8 of its 253 flip-flops, 4 above them and one root. Repair then buffers the 1.5 mm trunk from the
synchronizer in the south-west corner to the root and the longer leaves, 90 buffers in all, so the deepest
reset path still passes 26 buffers, 13 of them on the trunk, and mode shift's bound from rst_n gained
nothing. A first try with four top buffers gave each its own trunk from the corner.

=====================================  ====================  ====================
figure                                 release 1.2 (R18)     release 1.3 base
=====================================  ====================  ====================
setup, func, slow                      +0.158 ns             +0.190 ns
hold, fast                             +0.090 ns             +0.077 ns
setup, shift, slow (rst_n bound)       +0.910 ns             +0.879 ns
setup with the fill, func              +0.064 ns             +0.050 ns
power on the workload                  67.47 mW              67.41 mW
placed cells                           44,746                44,960
read registers' nets, over 100 fF      52, at most 280 fF    17, at most 175 fF
read buffers' nets                     none                  107, at most 227 fF
=====================================  ====================  ====================

The worst path is still on the read bus (``read_data_82_reg`` to ``band_sum_70``), whose register was not
buffered because repair rebuilt its loads after the buffers went in, and the fill costs it 0.139 ns, less
than the 0.19 ns it has. The base's repair margin was therefore left as it was.

ECO
---

The ECO script now repairs on the sign-off's extraction with every base cell held (*Neman-PU plan*, section
Saturation ECO). On the new base its first build tapped every read register's own short net, because the
patch took only a register's own net as the copy of its output: the patch's worst setup before repair was
−0.369 ns, and repair to 0.1 ns added 136 cells and stopped at +0.043 ns. With a tap allowed on any buffered
copy, the nearest by where its wire passes, the patch started at −0.077 ns and repair added 41 cells. The fill
check then failed at −0.297 ns on the flag path from ``read_data_221_reg`` to
``g_seed_2.u_seed_accumulator.seed_saturated_reg``, which lost 0.436 ns to the fill: a lane flag's
sg13g2_a22oi_1 drove 142 fF to its sg13g2_buf_4, which stood midway to the accumulators, and repair had sized
the buffer down. At margins of 0.2 and 0.3 ns the same path still lost 0.28 and 0.25 ns, at 258 and 287 cells.
With each flag buffer placed beside its driver, the patch starts at +0.015 ns:

================  ===========  =================  ===============  ===============
margin            cells added  script's slack     no fill          with the fill
================  ===========  =================  ===============  ===============
0.1 ns            234          +0.119 ns          +0.197 ns        +0.045 ns
0.2 ns            240          +0.203 ns          +0.213 ns        +0.066 ns
================  ===========  =================  ===============  ===============

The fill costs the ECO's worst paths about 0.15 ns, so the margin is 0.2 ns. The ECO removes the six gates
of the base's threshold pass that its change list allows, and moves and resizes none. With the fill, its
worst path is the base's own accumulator path from ``g_seed_0.u_seed_accumulator.seed_row_2_reg`` to
``jet_sum_13``, whose row bit the patch taps.
