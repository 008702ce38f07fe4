Runs
====

One row per run that decided something. Slack is at SS with 5% derate and 40 ps setup uncertainty, hold at the worst corner run; a dash means not measured in that run.

=====================  ==========  ============  =========  =========  =========  ==========  =====  ==========  ============================
run                    level       stage         WNS (ps)   TNS (ps)   hold (ps)  overflow    DRC    area (um2)  record
=====================  ==========  ============  =========  =========  =========  ==========  =====  ==========  ============================
synth-default-abc      bge_tile    placement     -273.6     -13,524    -56.9      -           -      1,948       First synthesis and array size
synth-delay-abc        bge_tile    placement     -11.9      -24.7      -52.5      -           -      2,409       First synthesis and array size
engine-first-synth     bge_engine  synthesis     -          -          -          -           -      3,841       First synthesis and array size
=====================  ==========  ============  =========  =========  =========  ==========  =====  ==========  ============================
