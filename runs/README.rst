Runs
====

Each row is one run of the layout flow. Slacks are at the slow corner in the
functional mode, from the flow's own timing with ideal clocks before the
clock tree. A record of each run that decided something is in the folder of
its name.

=====================  =======  =========  ========  ========  ========  =========  ===  ==========  ======
run                    commit   stage      WNS (ns)  TNS (ns)  hold WNS  overflow   DRC  cell area   cells
                                                                (ns)                     (um2)
=====================  =======  =========  ========  ========  ========  =========  ===  ==========  ======
2026-12-25_synth_n8    a38084c  synthesis  --        --        --        --         --   1,107,802   65,808
2026-12-25_place_n6    1fd078c  placement  +0.467    0.000     -0.666    --         --   946,725     57,408
=====================  =======  =========  ========  ========  ========  =========  ===  ==========  ======
