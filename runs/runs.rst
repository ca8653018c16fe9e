Runs
====

Slow-corner setup (WNS, TNS), worst hold at the fast corner, global-route
overflow, router DRC count and cell area without macros, from the flow's own
reports unless the stage says sign-off.

=====  =============================  ========  =========  =========  ========  =====  ==========  ========================================
run    level, stage                   WNS (ns)  TNS (ns)   hold (ns)  overflow  DRC    area (um2)  note
=====  =============================  ========  =========  =========  ========  =====  ==========  ========================================
1      dqm_port, place                -0.23     -0.23      --         --        --     --          expiry compare from the time pins; RTL fixed
1      dqm_top, place                 +0.03     0          --         --        --     --          top utilization 36.8% of its own area
2      dqm_port, route (trial)        +0.126    0          0.064      0         7,510  425,555     TopVia1 shorts of the Metal5 grid; fixed
2      dqm_top, eco (trial)           -1.098    -56.3      0.057      0         64     395,991     clk to tck bound and rows at macros; fixed
3      dqm_port, route                +0.220    0          0.089      0         0      --          first run through the Makefile
3      dqm_top, eco                   -0.142    -1.42      0.067      0         0      --          deq_ready budget, SRAM read enable mux
4      dqm_top, route                 +0.191    0          0.076      0         0      --          read words into plain flops
5      dqm_port, sign-off             -0.302    --         -0.283     --        --     454,700     9,519 nets without parasitics ($ names)
6      dqm_port, route                +0.113    0          0.056      0         0      --          registers renamed, ports buffered
6      dqm_top, route                 +0.117    0          0.092      0         0      --          scan_en bound at the APB flops
6      dqm_port, sign-off             -0.311    --         -0.338     --        --     457,410     FAIL; logic checks regressed after rename
=====  =============================  ========  =========  =========  ========  =====  ==========  ========================================

Run 6's partition sign-off is the latest: it failed bench, coverage, equiv,
rtl, structure, crossings, drc, electrical and goals, and the renaming of
registers in flow/setup.tcl is the first suspect for the logic checks. The
hold miss into the SRAM data pins is seen by sign-off and not by the flow.
