r21: release 1.3, whole sign-off of layout 3
============================================

``signoff run -j 8 signoff/corby_ra_spares.toml --record`` on layout 3 of r20, built in the working tree from the
sources of commit fb47e89, with the locked limits, the locked testbench with 1.1's patch and the ``[frozen]`` start at
1.0's routed DEF. It took 2,261 s and wrote 1.3's rows of ``runs/signoff.csv``. An earlier run without ``--record``
on the same layout passed every check up to ``corners`` and was stopped there, so that the recording run could
start.

::

    PASS  frozen       4 of 4 items passed, 311 s
    PASS  equiv        6 of 6 items passed, 404 s
    PASS  lvs          7 of 7 items passed, 564 s
    PASS  slack        72 of 72 items passed, 1176 s
    PASS  power        4 of 4 items passed, 1240 s
    PASS  bench        13 of 13 items passed, 1252 s
    PASS  ir           2 of 2 items passed, 1725 s
    PASS  drc          3 of 3 items passed, 2073 s
    PASS  mutants      2 of 2 items passed, 2135 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_region_cycles=762 bench_analyzers=11 bench_bist_cycles=2615 synth_cells=44439 die_area_um2=34107
    core_area_um2=33314 cell_area_um2=9003.5 wire_length_um=4.239e+05 power_mw=108.58 period_ns=1.176
    setup_slack_ns=0.085276 hold_slack_ns=0.015198
    SIGNOFF PASS corby_ra-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================  ==============  ==============  ==============
mode                      setup SS (ps)   hold SS (ps)    hold FF (ps)
========================  ==============  ==============  ==============
func                      +85.3           +42.7           +15.2
bist                      +85.3           +44.4           +15.3
shift                     +4,370.8        +43.1           +15.2
capture                   +85.3           +42.7           +15.2
========================  ==============  ==============  ==============

Setup is 22.5 ps below 1.0's +107.8 ps (r09). 1.0's worst path ran from ``fail_data[10]`` into capture, on the 470
ps input budget. 1.3's runs inside the register file, from ``dropped[4]`` to ``dropped[31]``, the carry of the
DROPPED counter, which had +161.0 ps in 1.0 (the r09 layout timed on its sign-off SPEF with the flow's timer):

========================================  ===============  ===============
``dropped[4]`` to ``dropped[31]``          1.0              1.3
========================================  ===============  ===============
cells on the data path                    23               26
flop output to D (ps)                     845.4            904.1
setup of the endpoint (ps)                19.7             34.4
launch to capture clock (ps)              1,137.5          1,139.1
slack (ps)                                +161.0           +85.3
========================================  ===============  ===============

Synthesis of 1.1's RTL maps the register file's counters one or two levels deeper than 1.0's (23 levels to
``dropped[31]`` in 1.1's and 1.3's netlists and 24 in the grade's, against 22 in 1.0's), and here the last gate is an AO32 whose
rising input has 14.7 ps more setup than 1.0's AO22. The loads on the path are 0.4 to 3.2 fF in both layouts, so the
loss is in the logic, not in wires or in the spares round the register file. The second path, from ``sol_ready``
into the selector's state (+89.3 ps), lost slack for the same kind of reason. In 1.1's RTL ``sol_ready`` also feeds
the UNREPAIRABLE event, and synthesis built the selector's handshake logic anew round that load. Timed with the
flow's constraints on both layouts, its data path takes 362.0 ps in 1.3 against 278.7 ps in 1.0, with short wires
again, while the fail port path that was 1.0's worst gained 22 ps. Both worst paths keep more than twice the 35 ps
uncertainty, and no repair was made for them.

Release 1.1's weak points read again in this layout:

- The hold path from ``sol_ready`` into the UNREPAIRABLE event flop has +31.3 ps at FF, against +11.4 ps in 1.1's ECO
  layout. The worst hold of 1.3 is +15.2 ps, from a capture flop into bank 0's address RAM.
- The chains hold 1,090 and 1,091 flops, against 1,079 to 1,108 in 1.1, whose chain 11 took the ECO's new flops.

Power on the workload run is 108.58 mW (1.1: 108.32 mW), and the static drop 2.12% of VDD and 2.09% on VSS (14.8 mV,
at bank 1's SCL macro). Both are estimates, since the SRAM views are typical only. The mutant check caught 93.3% and
all control mutants, with 1.0's and 1.1's two survivors (13 in ``corby_rf_64x64.v`` and 27 in ``corby_analyzer.v``).
Both files are byte-identical in 1.3's sources, so the proofs of ``rf_read`` and ``analyzer_rows`` on 1.1's RTL hold
for them. Coverage is 100%.

Not run here: the view check and the project's own checks of r20 are not part of this command.
