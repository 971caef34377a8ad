R20 fill in the extraction, and the fill timing check on release 1.2
=====================================================================

The metal fill of ``flow/fill.py`` exists in the GDS only. Two ways of bringing it into the sign-off's own
extraction were tried on a scratch copy of release 1.2's routed base (run R18's database, read in OpenROAD as
the sign-off reads it), with a grid of 1 µm squares at a 2 µm pitch on Metal2 and Metal4 over the read bus
between the SRAM channels and the band sums:

=====================================  ======================================================================
fill in the database as                extraction with the kit's rules
=====================================  ======================================================================
OpenROAD fill objects (dbFill)         SPEF identical to the one without fill, apart from its date
boxes of the VSS net (special wires)   capacitance changes on every net near the boxes; read_data[16]
                                       249.802 fF to 250.057 fF, coupling pairs 413,538 to 413,370
=====================================  ======================================================================

The extraction ignores fill objects, so fill in the database would not reach the sign-off's timing that
way. Fill as VSS wiring is seen, but it would turn about 330,000 floating shapes into pieces of the ground
net in the hand-off database: the drop analysis, the routing check and the GDS against the database would
all read them as supply metal that the GDS does not connect. The fill therefore stays in the GDS, and an own
check times it (``make fill-timing``, ``flow/fill_timing.py``): it copies the metal fill of the filled GDS
as VSS boxes into a scratch database read from the final DEF, extracts it as the sign-off does, and times
both modes at the slow corner for setup and the fast corner for hold with the committed constraints.
Grounded fill bounds floating fill from above.

On release 1.2's layouts (R18) the check gave:

=====================  ============  ============  ============  ============
worst slack (ns)       base          base, fill    ECO           ECO, fill
=====================  ============  ============  ============  ============
func setup, slow       +0.157335     +0.063688     +0.001476     −0.086892
func hold, fast        +0.088603     +0.073022     +0.044570     +0.054076
shift setup, slow      +0.908757     +0.593508     +0.892475     +0.582673
=====================  ============  ============  ============  ============

The ECO's three worst paths with fill ran from ``u_event_store.read_data_16_reg/Q`` to
``band_sum_33`` to ``band_sum_35``, at −0.087, −0.056 and −0.0005 ns, which is the fault that the
release 1.3 changes address. The base lost 0.094 ns, within the 0.158 ns it had. The check failed as it must
(``FAIL func setup at slow is -0.086892 ns with fill``), and it also failed on a fill file with an unknown
layer and on a truncated SPEF.

The figures without fill equal the sign-off's within 1 ps, except the ECO's hold, which is 43 ps lower:
the router that times the check places the port delays at another register's clock arrival than the
sign-off does (``u_input_stage.word_data_216_reg`` against ``u_output_stage.queue_word_13_0_reg``), which
moves the hold of the out_data ports only. Two causes of larger differences were found and removed on the
way. The router's own extraction read about 3% more capacitance, and its database holds a tenth of the
technology LEF's via resistance, which together put setup 77 ps below the sign-off, so the check extracts
in OpenROAD from the DEF with the kit's technology LEF. And the constraints place port delays at the mean
clock arrival on extracted wires, so the parasitics must be read before the constraints (the closure paths
script read them after, which put one hold figure at −0.001 ns; fixed).

Capacitance added by all fill, base, slow corner:

==========  ======  =======  ==============  ==========
class       nets    changed  total added     worst
==========  ======  =======  ==============  ==========
read bus    256     256      1,119.4 fF      49.1 fF
clock       1,390   1,380    3,013.5 fF      27.3 fF
other       42,713  39,867   40,089.2 fF     69.1 fF
==========  ======  =======  ==============  ==========
