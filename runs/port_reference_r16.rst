Sample-port slack: flow against sign-off (probe on R16)
=======================================================

R16's flow report read the 1.25 GHz grade's register paths at +31.9 ps after
the ECO stage, while sign-off's worst setup path, the sample-port input
``res_ready`` into ``message_busy``, read +19.2 ps at SS. This probe finds
the cause.

What was run
------------

``scripts/port_reference.tcl`` on R16's closed database
(``build/sre_1g25/6_final.odb`` with its ``6_final.spef``), grade
``sre_1g25``, SS and FF loaded, once in each order::

    SRE_GRADE=sre_1g25 DB=... SPEF=... ORDER=flow    openroad -exit -no_init -threads 1 scripts/port_reference.tcl
    SRE_GRADE=sre_1g25 DB=... SPEF=... ORDER=signoff openroad -exit -no_init -threads 1 scripts/port_reference.tcl

``ORDER=flow`` sources the SDC before it reads the extracted parasitics, as
the route, ECO and finish stages do (``read_flow_constraints`` at the top of
each stage); ``ORDER=signoff`` reads the parasitics first.

Output (excerpt)::

    order flow
    reference hold_lag_power[37]$_DFF_P_/CLK
    mean arrival SS 281.7 ps
    mean arrival FF 164.0 ps
    sample_in  setup SS slack 31.9 ps  res_ready -> message_busy$_SDFFE_PN0P_/D
    sample_in  hold  FF slack 18.3 ps  s_valid -> u_ingress.started$_SDFFE_PP0P_/D
    result_out setup SS slack 134.2 ps  u_core_reset_sync.reset_n_sync$_DFF_P_/QN -> res_valid
    result_out hold  FF slack 97.6 ps  u_core_reset_sync.reset_n_sync$_DFF_P_/QN -> s_ready

    order signoff
    reference u_peak.bin_lag_power[53]$_DFF_P_/CLK
    mean arrival SS 281.7 ps
    mean arrival FF 164.0 ps
    sample_in  setup SS slack 19.2 ps  res_ready -> message_busy$_SDFFE_PN0P_/D
    sample_in  hold  FF slack 26.6 ps  s_valid -> u_ingress.started$_SDFFE_PP0P_/D
    result_out setup SS slack 146.9 ps  u_core_reset_sync.reset_n_sync$_DFF_P_/QN -> res_valid
    result_out hold  FF slack 89.3 ps  u_core_reset_sync.reset_n_sync$_DFF_P_/QN -> s_ready

Cause
-----

The SDC counts the port budgets from the register nearest the clock's mean
arrival, chosen when the SDC is sourced. The flow's route, ECO and finish
stages source it before the extracted parasitics are read, so the register
is chosen from arrivals without wire parasitics. With the parasitics,
``hold_lag_power[37]`` is clocked 12.7 ps before the mean at SS, where
sign-off's choice, ``u_peak.bin_lag_power[53]``, sits at the mean. Every
sample-port input therefore reads 12.7 ps better for setup in the flow than
at sign-off, and its hold 8.3 ps worse at FF; the result bus reads the
opposite way. The probe's sign-off order gives sign-off's +19.2 ps exactly.

Consequence and what was not changed
------------------------------------

The ECO stage repairs routed setup to 12 ps for this grade and hold to
12 ps, against the flow's reference. The port paths were therefore repaired
against a reference 12.7 ps away from sign-off's; R16 still meets every
hand-off margin at sign-off (setup +19.2 ps, hold +12.4 ps). Sourcing the
SDC again after the parasitics are read would align the two, but it changes
the route, ECO and finish stages of both grades, and with them the 1.125 GHz
grade's databases and recorded figures, so release 1.2 is built without
it. It stays an open item.
