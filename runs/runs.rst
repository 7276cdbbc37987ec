.. ==========================================================================
.. runs.rst
.. Table of the flow runs of the block
.. ==========================================================================

========
Run Log
========

Every run that decided something has a record in this folder. The table
gives the stage that each reached and its figures at the slow corner in
``func`` (hold at the fast corner once the clock tree is built). A dash means
that the stage did not produce the figure.

======  ========  ==============  =========  =========  =========  ==========  =====  =============
Run     Commit    Stage reached   WNS (ns)   TNS (ns)   Hold (ns)  Overflow    DRC    Std area (um2)
======  ========  ==============  =========  =========  =========  ==========  =====  =============
R01     e32d537   synthesis       --         --         --         --          --     612,673
R02a    cec254a   placement       -7.32      --         -0.71      --          --     848,294
R02b    e32d537   placement       -3.58      -414.9     -0.70      --          --     817,151
R02c    e32d537   placement       -0.093     -0.377     -0.70      --          --     817,151
R03     4a2cdd5   sign-off        -1.745     -135.4     -0.075     0           0      980,251
R04     26e3f8e   global route    -0.172     -0.488     -0.699     stopped     --     --
R05     2dcc50b   global route    -0.781     --         -0.053     0           --     --
R06     ad65cad   sign-off        -2.841     -20.48     +0.010     0           9730   946,540
R07     2edf82c   sign-off        -0.507     -6.26      +0.006     0           9875   971,339
R08     07c96d1   sign-off        -0.507     -6.26      +0.006     0           0      971,339
R09     07c96d1   analysis        -0.356     -10.51     --         --          --     --
R10     dc70d67   clock tree      --         --         --         --          --     917,448
R11     dc70d67   clock tree      --         --         --         --          --     947,745
R12     c647dbc   clock tree      --         --         --         --          --     --
R13     55a1338   global route    --         --         --         --          --     --
R14     fe08e8c   sign-off        -0.571     -0.943     +0.021     0           0      919,044
R16     3f16cfc   sign-off        -0.071     -0.071     +0.020     0           0      919,122
R17     0989b10   placement       --         --         --         --          --     --
R19     e9175f7   detailed route  --         --         --         0           --     --
R21     32c961f   detailed route  --         --         --         --          --     --
R22     35699aa   sign-off        -0.139     -0.139     +0.021     0           0      922,151
R23     1a10963   sign-off        -0.034     -0.041     +0.006     0           0      921,559
R24     d91206b   sign-off        +0.081     0          +0.017     0           0      912,734
R25     1fcd649   detailed route  --         --         --         0           --     --
R26     0dc027e   sign-off        +0.096     0          +0.020     0           0      912,442
R27     99ffd1b   sign-off        +0.096     0          +0.020     0           0      912,442
R28     9293782   sign-off        -3.924     -171.1     -0.061     0           0      912,442
R29     9b0acf3   sign-off        +0.113     0          +0.020     0           --     910,805
R30     0ff8924   sign-off        +0.113     0          +0.020     0           0      910,805
R31     bc5da44   final layout    -2.330     --         +0.020     0           --     926,540
R32     97b2eff   sign-off        +0.052     --         +0.021     0           --     909,923
R33     85ea174   sign-off        +0.006     0          +0.020     0           0      915,936
======  ========  ==============  =========  =========  =========  ==========  =====  =============

R09 is a study of R08's routed layout, and its figures are those of the
fitted placement estimate on it. R10 to R12 were trials stopped after the
clock tree, R13 was stopped at global routing and R17 in global placement,
so their timing figures are left out, and R12, R13 and R17 gave no final
area. R21 was stopped in detailed routing when the fence join was added to
its change set (R22), and decided nothing. R22 and R23 ran on R16's
placement, and R23 on R22's tree (records ``r22_fence_join.rst`` and
``r23_eco_split.rst``). R24 to R26 ran on the same placement
(``r24_eco_library_limits.rst``, ``r25_pad_removal_crash.rst`` and
``r26_route_clock.rst``). R25 stopped with a segmentation fault in the
ECO's first incremental detailed route, so it has no timing figures. R26 is
the base layout of release 1.0. R27 rebuilt the base from a clean checkout
and gave R26's databases byte for byte (``r27_clean_rebuild.rst``). R28
timed R26 again with the scan enable free in shift mode, where its WNS and
TNS are those of shift mode and its hold that of shift mode at the fast
corner (``r28_scan_enable_timing.rst``). R29 built the base with the enable
tree and was stopped in its record run's DRC (``r29_net_names.rst``), and
R30, the same layout with the tree's nets renamed, was the base layout of
release 1.1 (``hr38_release_layout.rst``). From R28 on the WNS and hold
columns come from sign-off's slack check, except for R31 and R32, whose
figures are the ECO's after its last routing. R31 to R33 laid out the
ratio and reset repairs: R31 missed setup in the ratio path, R32 failed
sign-off's crossings check and was stopped in DRC, and R33 is the released
base layout (``r33_rtl_repairs.rst``).

The runs of the highlight-recovery revision are named HR and numbered in
the same sequence. The table gives them on the same terms.

======  ========  ==============  =========  =========  =========  ==========  =====  =============
Run     Commit    Stage reached   WNS (ns)   TNS (ns)   Hold (ns)  Overflow    DRC    Std area (um2)
======  ========  ==============  =========  =========  =========  ==========  =====  =============
HR15    30015be   clock tree      --         --         --         --          --     --
HR16    132ade5   clock tree      --         --         --         --          --     --
HR18    3d19cfb   detailed route  -0.600     -1.11      --         0           --     --
HR20    3d19cfb   sign-off        -1.571     -27.17     -0.056     0           0      1,026,348
HR22    35699aa   detailed route  -0.846     -0.846     -0.042     0           --     --
HR23    dbe36db   sign-off        +0.073     0          +0.020     0           0      1,035,447
HR24    1a10963   detailed route  -0.103     -0.159     -0.046     0           --     --
HR25    d91206b   sign-off        +0.063     0          +0.020     0           0      1,026,382
HR26    1fcd649   clock tree      --         --         --         --          --     --
HR27    0dc027e   sign-off        +0.113     0          +0.020     0           0      1,026,397
HR28    ca03597   sign-off        +0.037     0          +0.021     0           0      979,613
HR29    05691df   sign-off        +0.103     0          +0.019     0           0      971,290
HR30    9293782   clock tree      --         --         --         --          --     997,047
HR31    9293782   clock tree      --         --         --         --          --     1,012,368
HR32    9293782   clock tree      --         --         --         --          --     992,796
HR33    9293782   clock tree      --         --         --         --          --     965,246
HR34    9293782   clock tree      --         --         --         --          --     967,554
HR35    9293782   clock tree      --         --         --         --          --     966,005
HR36    43a1cfc   detailed route  --         --         --         --          --     --
HR37    b8ce998   detailed route  --         --         --         --          --     --
HR38    0ff8924   sign-off        +0.053     0          +0.021     0           0      958,856
HR39    bc5da44   final layout    +0.082     --         +0.020     0           --     959,965
HR40    97b2eff   detailed route  -0.147     --         +0.019     0           --     --
HR41    85ea174   sign-off        +0.050     0          +0.021     0           0      962,267
HR42    5b34b8a   sign-off        --         --         --         0           --     --
HR43    5b34b8a   final ECO       --         --         --         0           --     --
HR44    5b34b8a   final ECO       --         --         --         --          --     --
HR45    5b34b8a   final ECO       --         --         --         --          --     --
HR46    5b34b8a   final ECO       --         --         --         --          --     --
HR47    5b34b8a   final ECO       --         --         --         0           --     --
HR48    0cb8386   sign-off        -0.107     -0.107     --         0           --     --
HR49    b7feb61   sign-off        +0.048     0          +0.021     0           --     962,370
HR50    8baba32   sign-off        +0.048     0          +0.021     0           0      962,367
======  ========  ==============  =========  =========  =========  ==========  =====  =============

HR15 synthesized to 100,607 instances and was stopped in the tree stage,
HR16 stopped at the start of the tree stage, and HR18 stopped in the ECO's
incremental route, with the figures of its ECO estimate before that route
(records ``hr15_wire_load.rst``, ``hr16_clock_net_names.rst`` and
``hr18_first_layout.rst``). R19 stopped in the same call in its third
round. HR20 routed HR18's tree without the ECO and went through the
release run (``hr20_route_without_eco.rst``).

HR22 placed the revision on the base's pins and was stopped in the ECO's
first re-check round, with the figures of its ECO after routing
(``hr22_base_pins.rst``). HR23 rebuilt the revision from synthesis with the
native-flag change and was released before HR25
(``hr23_signoff_timing.rst``). HR24 reran HR23's routing stage with the ECO
of ``1a10963``, gave the same ECO figures through its first re-check round,
given here, and was stopped. HR25 and HR27 ran on HR23's placement with the
ECO of R24 and R26 (``hr25_library_limits.rst``), and HR26 was stopped in its
tree stage. HR25 was released before HR28, and HR27 missed one antenna net.
HR28 rebuilt the revision on the Q-only flip-flop from synthesis, and HR29
took its placement with a longer repeater spacing after the tree
(``hr28_register_area.rst``). HR28 was the revision layout of release 1.0.

HR30 to HR35 were trials of the tree stage on the working trees of the
commits given, with the revision settings of each trial, and their area is
that after the tree stage (``hr30_density_trials.rst``). HR36 and HR37
routed the settings of HR35 and HR37's trial and were stopped in detailed
routing for R29's net names. HR38 was the revision layout of release 1.1
(``hr38_release_layout.rst``). HR39 to HR41 laid out the ratio and reset
repairs with R31 to R33 (``r33_rtl_repairs.rst``): HR39 closed on the RTL
of R31 and was not used, HR40 was stopped in its ECO's second round, with
the figures of its ECO there, and HR41 was the revision layout of release
1.2. HR39's figures are its ECO's after the last routing.

HR42 to HR50 ran the final ECO on HR41's finished database
(``hr42_final_eco.rst``). HR43 to HR47 ran on working trees of the commit
given, and were judged by the ECO's own report or by sign-off's routing and
antenna checks alone. HR44 to HR46 stopped in the router or crashed, and
HR47 was stopped after the ECO. HR42 and HR48 were stopped in their sign-off
runs' DRC, HR42 with seven trunk nets open and no complete parasitics, so
its timing is left out. HR49 ran the record run and the electrical and clock
checks, and HR50 is the revision layout of release 1.3.
