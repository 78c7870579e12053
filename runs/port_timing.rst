=====================================================
Port Timing of Release 1.3: the Flow Against Sign-off
=====================================================

Run port_timing compares the flow's timing of release 1.3's final database
(``build/1g25/flow/final``, commit a9bca51, the layout of run
signoff_grade_second) with the sign-off's, port group by port group. The
flow's side was timed in sessions of the router with both corners loaded,
as the ECO stage loads them. The sign-off's side was read from that run's
timing folder (its report of each group's worst path where it has one,
otherwise the slack of its table). The sign-off's path reports exist for
the ingress at SS and for ``ring_in`` only.

The worst ingress path, ``s_axis_tlast`` into its boundary register, term
by term at SS, in ps:

=============================== ================================ ================================
Term                            Flow, ECO stage                  Sign-off
=============================== ================================ ================================
reference register              ``u_engine.list_slot[32][2]``    ``u_ingress.stage_vector[55]``
reference late arrival          346.15                           356.8
input delay                     520                              520
port and data path              177.42                           178.7
capture clock, early            296.07                           299.1
uncertainty, reconvergence      25, 0                            25, 0
setup time                      16.96                            17.7
slack                           +10.54                           +0.95
=============================== ================================ ================================

The ECO's own report gave +10.2 ps on the same layout, and a session that
loads the final database gives +10.54 ps, the difference being the ECO's
parasitics before fill. The 9.6 ps were taken apart by changing one thing
at a time on the final database:

=================================================== ========== ============
Step                                                Slack      Gain on the
                                                               sign-off
=================================================== ========== ============
SDC read before any wire is loaded (as the ECO did) +10.54
SDC read again on the extracted final tree          +6.96      3.58
OpenROAD's extraction of the final DEF              +2.14      4.82
reference bound a corner at a time                  +2.27      -0.13
sign-off                                            +0.95      1.32
=================================================== ========== ============

The last 1.32 ps come from a near tie of two registers, which the
sign-off's helper ranks differently in the two timers (0.08 ps of delay
calculation included). OpenROAD's extraction gave a SPEF equal in its body
to the sign-off's.

With the SDC read again on OpenROAD's extraction and the budgets bound a
corner at a time, the worst slack of each group is within 2 ps of the
sign-off's (ps):

=================== ============= ============= ============= ============= ============= =============
Port group          SS setup,     SS setup,     SS setup,     FF hold,      FF hold,      FF hold,
                    as released   bound         sign-off      as released   bound         sign-off
=================== ============= ============= ============= ============= ============= =============
ingress inputs      +10.16        +2.27         +0.95         +13.63        +16.32        +16.81
s_axis_tready       +51.37        +94.98        +96.31        +46.83        +65.92        +65.43
m_axis_tready       +80.09        +80.00        +79.17        +29.32        +33.27        +33.60
egress outputs      +138.66       +175.00       +176.23       +49.04        +54.69        +54.27
ring inputs         +4,690.35     +4,695.39     +4,695.70     +10.29        +10.84        +10.81
ring outputs        +5,074.88     +5,088.77     +5,088.84     +47.93        +52.80        +52.83
scan inputs         +93.13        +89.30        +88.10        +21.89        +24.34        +24.74
scan outputs        +155.73       +196.57       +197.76       +44.50        +55.98        +55.58
=================== ============= ============= ============= ============= ============= =============

The hold of ``m_axis_tready`` comes within 2 ps only with the router's
timer taking the inputs of a gate that carry one signal one by one (30.70
ps without). On the router's own extraction, with the budgets bound, three
groups stayed more than 2 ps off (ingress +6.09, ``m_axis_tready`` +76.02
and scan outputs +191.47 ps at SS). The router also times an output's
reference on the capture side with a reconvergence credit, where the
sign-off takes the data side without one, which made the outputs 11 to
42 ps harsher as released; binding an output's budget as a fixed value
less the reference's arrival at the corner gives the sign-off's figures.
TT and mode shift were not compared. Budgets bound so read kind at the
corner they are not bound for (outputs 140 to 180 ps at FF setup and SS
hold, inputs up to 6 ps at SS hold), where the sign-off's margins are at
least 32 ps.
