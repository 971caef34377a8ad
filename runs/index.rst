Runs
====

One row for each run that decided something, with its record. Slack figures are setup at the slow
corner unless a column says otherwise. An empty cell means that the run did not reach that figure.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records: `R01 <r01-seeds.rst>`_, `R02 <r02-place-seeds8.rst>`_, `R03 <r03-place-seeds6.rst>`_,
`R04 <r04-signoff.rst>`_,
`R05 <r05-signoff.rst>`_, `R06 <r06-margins.rst>`_, `R07 <r07-signoff.rst>`_, `R08 <r08-eco.rst>`_,
the closure record `R07 and R08 <r07-closure.rst>`_, the release runs `R09 <r09-release.rst>`_,
`R10 <r10-signoff.rst>`_, the release runs `R11 <r11-release.rst>`_ and `R12 <r12-signoff.rst>`_,
the power and area of the release 1.1 base `R13 <r13-power-before.rst>`_, the failure
demonstrations of the own checks `R14 <r14-demos.rst>`_, the closure of release 1.2
`R15 <r15-closure.rst>`_, its first clean build `R16 <r16-signoff.rst>`_ with its power against release 1.1
`R16 power <r16-power.rst>`_, the clean build at its commit `R17 <r17-signoff.rst>`_, and the
release commit rebuilt `R18 <r18-signoff.rst>`_ with its release runs `R19 <r19-release.rst>`_, the fill in the extraction and the
fill timing check on release 1.2 `R20 <r20-fill.rst>`_, the release 1.3 base and ECO margin
`R21 <r21-base-eco.rst>`_, its clean build `R22 <r22-signoff.rst>`_ with the release runs that a machine
shutdown cut off `R23 <r23-release.rst>`_, the release commit rebuilt with the fill check at every corner
`R24 <r24-signoff.rst>`_ and its release runs `R25 <r25-release.rst>`_, the clock report on the sign-off's
extraction `R26 <r26-clock-report.rst>`_, and the release commit rebuilt with it `R27 <r27-signoff.rst>`_ with
its release runs `R28 <r28-release.rst>`_, the faults of the overlap test and the overlapping seed windows in
the bench `R29 <r29-overlap.rst>`_, and the clean build with them `R30 <r30-signoff.rst>`_ with its release
runs `R31 <r31-release.rst>`_.
