Runs
====

One row per run that decided something. Slack is at SS with 5% derate and 40 ps setup uncertainty, hold at the worst corner run; a dash means not measured in that run.

====================  ==========  ============  ========  ========  =========  ========  =====  ==========  ===============================
run                   level       stage         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area (um2)  record
====================  ==========  ============  ========  ========  =========  ========  =====  ==========  ===============================
synth-default-abc     bge_tile    placement     -273.6    -13,524   -56.9      -         -      1,948       First synthesis and array size
synth-delay-abc       bge_tile    placement     -11.9     -24.7     -52.5      -         -      2,409       First synthesis and array size
engine-first-synth    bge_engine  synthesis     -         -         -          -         -      3,841       First synthesis and array size
tile-place-repair     bge_tile    placement     +30.7     0         -          -         -      2,451       Tile placement timing
tile-cts              bge_tile    cts           +7.7      0         +13.8      -         -      -           Tile clock tree and hold repair
tile-global-route     bge_tile    global route  +8.0      0         +13.9      0         -      -           Tile clock tree and hold repair
engine-place-standin  bge_engine  placement     +18.0     0         +24.8      -         -      3,738       Engine floorplan and placement
engine-cts-trial      bge_engine  cts           -158      -         -71        -         -      -           Engine floorplan and placement
tile-route-flat       bge_tile    detail route  -         -         -          0         3,719  -           Tile routing
tile-route-layers     bge_tile    final         +30.2     0         +12.3      0         0      2,648       Tile routing
mutants-first         bge_engine  function      -         -         -          -         -      -           First mutation run
mutants-second        both        function      -         -         -          -         -      -           Second mutation run
tile-signoff          bge_tile    sign-off      +30.2     0         +12.3      0         0      2,627       Tile sign-off
engine-cts-designed   bge_engine  global route  +4.6      -         +11.0      0         -      -           Engine clock tree
engine-global-route   bge_engine  global route  +0.7      0         +6.1       0         -      -           Engine routing
engine-route          bge_engine  final         -3.7      -3.7      -17.6      0         3      4,676       Engine routing
engine-signoff        bge_engine  sign-off      -1.9      -1.9      -17.6      0         0      4,676       Engine sign-off
tile-views            bge_tile    views         -         -         -          -         -      -           Tile timing views
tile-signoff-lock     bge_tile    sign-off      +30.2     0         +12.3      0         0      2,627       Tile sign-off
engine-gr-margin-all  bge_engine  global route  +10.1     -         +25.0      0         -      -           Engine closure
engine-gr-hold-only   bge_engine  global route  -8.1      -143.5    +10.1      0         -      -           Engine closure
engine-gr-tile-loads  bge_engine  global route  +10.6     0         +10.1      0         -      4,539       Engine closure
engine-route-closure  bge_engine  final         +1.7      0         -12.1      0         0      4,563       Engine closure
engine-eco-stopped    bge_engine  repair        -         -         -12.1      -         -      -           Engine closure
engine-signoff-2      bge_engine  sign-off      +1.7      0         -12.1      0         0      4,563       Engine closure
engine-eco-vt         bge_engine  repair        +1.7      0         -7.5       -         0      4,563       Engine repair on the routed database
release-first-tile    bge_tile    sign-off      +30.2     0         +12.3      0         0      2,627       Release 1.0
release-first-engine  bge_engine  sign-off      +5.7      0         -10.7      0         0      4,562       Release 1.0
release-2-tile        bge_tile    sign-off      +30.2     0         +12.3      0         0      2,627       Release 1.0
release-2-engine      bge_engine  sign-off      +22.9     0         -11.6      0         0      4,552       Release 1.0
engine-hold           bge_engine  repair        +22.9     0         +6.0       -         0      -           Engine repair on the routed database
release-tile          bge_tile    sign-off      +30.2     0         +12.3      0         0      2,627       Release 1.0
release-engine        bge_engine  sign-off      +23.4     0         +5.5       0         0      4,558       Release 1.0
mutants-third         both        function      -         -         -          -         -      -           Third mutation run
views-release-1-0     bge_engine  sign-off      +23.4     0         +0.1       -         -      -           Tile timing views
release-1-1-tile      bge_tile    sign-off      +30.2     0         +12.3      0         0      2,627       Release 1.1
release-1-1-engine    bge_engine  final         +2.2      0         +6.4       0         0      4,573       Release 1.1
slew-trial            bge_engine  sign-off      +2.2      0         +6.4       -         -      -           Release 1.1
release-1-1-2-tile    bge_tile    sign-off      +30.2     0         +12.3      0         0      2,627       Release 1.1
release-1-1-2-engine  bge_engine  sign-off      +2.2      0         +6.4       0         0      4,572       Release 1.1
mutants-status-age    bge_engine  function      -         -         -          -         -      -           STATUS crossing
status-routed         bge_engine  detail route  -16.0     -         -12.8      0         0      -           STATUS crossing
release-1-2-tile      bge_tile    sign-off      +30.2     0         +12.3      0         0      2,627       STATUS crossing
release-1-2-engine    bge_engine  sign-off      +5.6      0         +4.7       0         0      4,612       STATUS crossing
====================  ==========  ============  ========  ========  =========  ========  =====  ==========  ===============================
