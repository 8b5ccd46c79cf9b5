Run 011: the CI steps on a clean checkout
=========================================

Every CI step ran on a fresh clone of commit ab2866f, with an empty build
folder and an empty home directory, as CI runs them. The flow rebuilt run
009's layout from the committed files and gave the same route: 466 tracks of
overflow at global route, 0 router markers and 0 open nets, 29,667 um2 placed
at 67% utilization.

============================================  ========  ==========================================
Step                                          Time (s)  Result
============================================  ========  ==========================================
sign-off lock, design, bench, coverage,       374       pass (no lock outside the project's
mutants                                                 own checkout in this trial)
flow to placement                             61        pass
flow through routing and GDS                  776       pass
sign-off layout and slack on the routed       1,816     see below
block
equivalence of the final netlist with the     43        proved
RTL
scan shift through 16 chains                  4         pass
four-state reset check                        2         pass
early sign-off of the placed layout           282       pass
floorplan and scan rules                      8         pass
each own check on its broken input            191, 7,   fails as it must
                                              0, 11
============================================  ========  ==========================================

Sign-off on the routed block passed grid and macros. The routing check found
no marker and no open net, and failed only because two pending rows for
routing no longer had anything under them; they were removed. Slack missed
in three places, each already listed:

::

   fail setup/func/SS: -0.034468 ns (at least 0), se_req_ready to
        u_core.u_engine_if.u_request_gate.u_icg/ENA; 2 of 53882 endpoints miss
   fail hold/shift/FF: -0.001848 ns (at least 0), se_rsp_data[254] to
        u_core.u_engine_if.result_data[254]$_DFF_P_/D; 3 of 53877 endpoints miss
   fail hold/capture/FF: the same three endpoints

The constraint and exception audits on the routed block were still running
after half an hour and were stopped. The early run judges the same
constraints on the placed layout in under five minutes, so CI now leaves the
two audits to it and keeps macros, grid, routing and slack on the routed
block.
