Timing correlation with sign-off
================================

Run leaf_gates read -20.1 ps of setup slack at SS after placement, -187.6 ps after the clock tree, -787.5 ps on its global routes and -743.1 ps in sign-off. Its databases were timed again on sign-off's 20 worst setup endpoints (func, SS) to find where each stage parts from sign-off and why, and to fit a placement wire model to sign-off's extraction. The build folder was only read.

Method
------

``scripts/correlate_timing.tcl`` loads one database through the procedures of the flow setup, gives it the parasitics that its stage had, and times each of the 20 paths from its start register to its end pin. Buffers differ between stages, so paths are matched by register names alone. Every column is one OpenROAD session with 4 threads, for example::

    FLOW_DIR=/var/cache/txf/build_main/flow CORRELATE_OUT=/var/cache/txf/h_corr \
    CORRELATE_SIGNOFF=/var/cache/txf/so_leaf/timing/func/SS/sta.tsv \
    CORRELATE_STAGE=tree CORRELATE_LABEL=tree_fit CORRELATE_WIRE_RC=flow/wire_rc.tcl \
    openroad -no_init -exit scripts/correlate_timing.tcl

``CORRELATE_STAGE=table`` under ``tclsh`` prints the tables below from the sessions' files. The fit columns source ``flow/wire_rc.tcl`` after the platform's wire model, where the flow setup would source it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 50 14

   * - Column
     - Database
     - Parasitics
     - Session (s)
   * - placement
     - 7_dpl
     - placement estimate, platform wire model, ideal clocks
     - 82
   * - tree
     - 8_cts
     - placement estimate, clock wires at the M5 rate
     - 381
   * - global routes
     - 9_grt
     - global routes from the database, cut resistances
     - 291
   * - routing
     - 10_route
     - the flow's extraction (``extract_routed``), read back as SPEF
     - 394 with the extraction, 348 reading it back
   * - routed netlist
     - 10_route
     - placement estimate, as the tree column
     - 315
   * - placement, fit
     - 7_dpl
     - placement estimate, ``flow/wire_rc.tcl``
     - 74
   * - tree, fit
     - 8_cts
     - placement estimate, ``flow/wire_rc.tcl``, clock wires at the fitted M5 rate
     - 202
   * - global routes, fit
     - 9_grt
     - global routes, ``flow/wire_rc.tcl``
     - 228

Stages against sign-off
-----------------------

Slack in ps at SS. Paths 1 to 9 and 11 start at ``u_release/rel_entry[1]``, paths 10 and 12 to 18 at ``u_tracker/go_bubble_q`` and paths 19 and 20 at ``u_tracker/t1_set[1]``. Every endpoint lies in ``u_tracker``. The copies of the status table's clock gates are made at the tree stage, so at placement the gate they were copied from stands in for them (g).

=== ============================================== ======== ========= ========= ============= ========= ============== ========= ==================
#   endpoint                                       sign-off placement tree      global routes routing   placement, fit tree, fit global routes, fit
=== ============================================== ======== ========= ========= ============= ========= ============== ========= ==================
1   t2_table_uses[1]                               -743.1   29.3      -5.9      -787.5        -743.1    -130.9         -161.2    -819.4
2   t2_table_uses[0]                               -672.7   45.4      5.7       -725.8        -672.7    -121.9         -162.8    -757.1
3   t2_table_live                                  -664.1   148.8     94.8      -715.8        -664.1    -5.6           -61.9     -743.6
4   u_retry/head_ready                             -628.0   6.1       4.4       -679.1        -628.0    -184.8         -178.8    -701.9
5   u_retry/wake_q[3]                              -619.8   29.4      14.1      -669.2        -619.8    -160.0         -177.1    -691.0
6   u_retry/wake_q[1]                              -617.3   31.3      17.8      -666.1        -617.3    -157.4         -172.7    -688.4
7   u_retry/wake_q[0]                              -605.5   39.9      26.3      -656.0        -605.5    -146.0         -161.5    -678.4
8   u_retry/wake_q[2]                              -591.8   55.2      40.1      -643.6        -591.8    -131.4         -148.9    -666.4
9   u_displace/room                                -559.4   83.4      80.5      -598.1        -559.4    -115.3         -108.9    -624.3
10  u_status/g_group[14].u_gate.u_icg_clone_7/ENA  -525.8   27.6 (g)  -130.5    -506.9        -525.8    -117.2 (g)     -306.6    -528.2
11  u_displace/g_slot[59].uses[1]                  -524.4   209.7     200.4     -569.9        -524.4    76.7           68.0      -592.4
12  u_status/g_group[14].u_gate.u_icg_clone_4/ENA  -504.9   27.6 (g)  -120.5    -489.4        -504.9    -117.2 (g)     -292.3    -511.4
13  u_status/g_group[14].u_gate.u_icg_clone_6/ENA  -504.0   27.6 (g)  -118.8    -490.8        -504.0    -117.2 (g)     -294.5    -511.4
14  u_status/g_group[14].u_gate.u_icg_clone_5/ENA  -502.3   27.6 (g)  -117.3    -489.3        -502.3    -117.2 (g)     -292.0    -510.1
15  u_status/g_group[14].u_gate.u_icg_clone_3/ENA  -501.2   27.6 (g)  -117.8    -490.3        -501.2    -117.2 (g)     -290.6    -512.5
16  u_status/g_group[14].u_gate.u_icg_clone_2/ENA  -500.9   27.6 (g)  -117.4    -490.1        -500.9    -117.2 (g)     -289.7    -512.3
17  u_status/g_group[14].u_gate.u_icg_clone_1/ENA  -495.2   27.6 (g)  -112.7    -483.6        -495.2    -117.2 (g)     -282.3    -505.1
18  u_status/g_group[14].u_gate.u_icg/ENA          -491.6   27.6      -109.4    -480.7        -491.6    -117.2         -275.6    -501.8
19  t2_addr[21]                                    -479.9   5.1       -2.8      -351.7        -479.9    -253.4         -263.1    -313.7
20  t2_addr[11]                                    -477.5   3.0       -3.4      -352.0        -477.5    -254.0         -261.3    -313.3
=== ============================================== ======== ========= ========= ============= ========= ============== ========= ==================

The routing column equals sign-off on every path to 0.1 ps. Its SPEF and sign-off's give the same total capacitance to all 122,462 nets, so the routing stage, now that it reads its extraction back, times as sign-off does. The global routes come within 53 ps on paths 1 to 18 (on the pessimistic side but for the clock gates) and read 128 ps too well on paths 19 and 20, whose nets are large fanouts with many cuts. Placement reads 481 to 813 ps too well and the tree 382 to 759 ps. The routed netlist with placement parasitics reads as the tree within 0.3 ps, so the gap after the tree lies in the parasitics alone and not in the netlist. Of that gap, 26 to 86 ps is clock skew (the routed clock wires are slower than their M5 estimate) and the rest is data-path wire.

The whole design, for the same columns:

================== ======== =========== ========
column             WNS (ps) TNS (ns)    failing
================== ======== =========== ========
sign-off           -743.1   -548.8      3,932
placement          -20.1    -0.3        25
tree               -187.6   -21.6       281
global routes      -787.5   -455.8      3,774
routing            -743.1   -548.1      3,917
routed netlist     -187.6   -21.7       286
placement, fit     -263.9   -544.5      5,113
tree, fit          -358.7   -643.8      6,387
global routes, fit -819.4   -574.7      4,719
================== ======== =========== ========

The 15 endpoints between routing and sign-off were not traced. Sign-off also checks recovery and clock gating, which these sessions leave at the timer's defaults.

Why placement reads better
--------------------------

The nets of path 1 on the routed netlist, with the placement estimate of the platform's wire model (est) against sign-off's extraction and the routed wire (route). Nets under 10 um are left out. The wire delay (t) runs from the driver to the next pin of the path, and the estimate's own worst path can leave a net at another load than the routed one.

================================= ==================== ======= ======== ======== ======= ======= ======= ======= ======= ===== ======= =======
net                               driver               fanout  Steiner  routed   M2, M3  C est   C route R est   R route cuts  t est   t route
                                                               (um)     (um)     (um)    (fF)    (fF)    (ohm)   (ohm)         (ps)    (ps)
================================= ==================== ======= ======== ======== ======= ======= ======= ======= ======= ===== ======= =======
``rel_entry[1]``                  INVx4_ASAP7_75t_R    4       15.1     15.9     15.2    2.6     3.8     489     946     27    1.4     2.7
``u_tracker/net25694``            BUFx5_ASAP7_75t_L    10      121.3    467.8    75.7    21.0    76.2    3,920   12,756  195   54.2    425.6
``u_tracker/u_displace/net25693`` BUFx2_ASAP7_75t_L    16      39.7     45.7     30.7    6.9     9.6     1,282   2,835   97    3.4     6.8
``u_tracker/u_displace/_04278_``  AND5x1_ASAP7_75t_SL  2       40.2     181.5    16.8    7.0     30.5    1,299   4,453   77    6.2     67.2
``u_tracker/u_displace/net21916`` BUFx3_ASAP7_75t_L    3       13.2     15.2     10.7    2.3     3.2     427     809     24    0.7     1.1
``u_tracker/u_displace/net21915`` BUFx2_ASAP7_75t_L    4       45.4     48.4     6.9     7.9     10.7    1,466   1,503   44    0.6     1.3
``u_tracker/u_displace/_10971_``  OAI22x1_ASAP7_75t_R  1       12.1     12.9     7.3     2.1     2.7     392     641     18    --      1.3
``u_tracker/table_uses[1]``       AND2x2_ASAP7_75t_SL  1       11.7     11.7     0.9     2.0     2.7     377     309     5     0.7     0.8
================================= ==================== ======= ======== ======== ======= ======= ======= ======= ======= ===== ======= =======

Sign-off gives 650 ps to the stage at ``u_tracker/u_displace/place25693/Y`` (the BUFx2 with 16 loads), and 426 ps of it is the wire ahead of that buffer, ``u_tracker/net25694``, which the BUFx5 ``place25694`` drives to 10 loads. Its pins span 111 um and the placement estimate gives it a Steiner tree of 121 um, but it was routed 468 um long (28 um on M2, 47 on M3, 128 on M4, 247 on M5 and 17 on M6 and M7). The loads form two groups, one beside the driver near x = 195 to 201 um and one at x = 140 to 153 um, y = 150 to 158 um, about 50 um apart across the channel above the hi bank column (x 147 to 180 um, top at y = 145 um) and below the tag register files. The route does not cross that channel. It leaves the right group east to x = 235 um, runs down over the right bank column to y = 41 um, west below the bank rows to x = 133 um and up over the left bank column to the left group. In the channel, M4 carries wire on 74% of its tracks in x and M6 on 58% (68% and 50% over the logic between the hi and right bank columns), about the share that the 0.25 layer adjustment leaves to global routing, so the router probably took the net around the banks for congestion. The global router's congestion report of the run was not kept, so this is an inference. The record of run leaf_gates put the 690 ps of the global routes on the BUFx2 itself, and it belongs to the wire ahead of it.

The same holds on the other paths. Their worst wires are nets whose routes are 2.7 to 4.5 times their Steiner length (``u_tracker/u_displace/_04278_`` 4.51, ``u_tracker/net25694`` 3.86, ``u_tracker/_02491_`` 3.59, ``u_tracker/u_status/g_group[14].u_gate.enable`` 3.39, ``u_tracker/net19771`` 2.68), and on them the routed wire delay is 6 to 11 times the estimate. The large fanouts of paths 19 and 20 (``net23514``, BUFx10 with 37 loads, and ``net23506``, BUFx10 with 36 loads) are routed within 14% of their Steiner length, but their 276 and 263 cuts and their wire on M2 and M3 give them 1.5 to 1.9 times the estimated resistance.

Fit of the wire to sign-off's extraction
----------------------------------------

``scripts/net_layers.py`` reads the routed wire of every net from the final DEF (which equals ``10_route``) and sign-off's SS extraction, and fits the total R and C of 5,000 signal nets, drawn at random, to their routed length per layer and their cuts (least squares with every coefficient at zero or above). On the other 111,816 nets the fit predicts R within 0.2% (median) and C within 11.0%, and within 7.5% for the nets over 100 um. The fitted cut resistances (17.6 ohm on V1 to V3, 12.2 on V4 and V5, 8.6 on V6) are those of sign-off's extraction (17.2, 11.8, 8.2) to within 5%.

====== ============= ============== ================== ==================
layer  fit C (fF/um) fit R (ohm/um) platform C (fF/um) platform R (ohm/um)
====== ============= ============== ================== ==================
M2     0.1754        29.72          0.1845             46.23
M3     0.1790        31.28          0.1540             36.33
M4     0.2165        18.02          0.1894             20.31
M5     0.1921        18.98          0.1716             19.30
M6     0.1870        11.87          0.1761             11.86
M7     0.1986        12.50          0.1470             12.53
====== ============= ============== ================== ==================

The detour of the routed wire over the placement estimate's Steiner length, and over the pin box:

====================== ======= ========== =========== ====== ======= ======= ======= ======
nets                   count   routed um  Steiner um  sum    squares median  p90     box
====================== ======= ========== =========== ====== ======= ======= ======= ======
signal over 100 um     3,532   535,344    361,272     1.48   1.49    1.44    2.26    1.68
signal, all            116,816 1,396,762  1,170,072   1.19   1.33    1.01    1.18    1.32
clock over 100 um      89      13,751     7,693       1.79   1.69    1.93    3.96    1.95
clock, all             5,646   81,093     73,640      1.10   1.29    0.99    1.06    1.29
====================== ======= ========== =========== ====== ======= ======= ======= ======

The squares column is the detour that keeps the sum of squared lengths, which a wire's own RC delay follows. Per um of Steiner length, the signal nets over 100 um carry 41.27 ohm and 0.2830 fF (27.85 ohm and 0.1910 fF per um of routed wire, with 0.50 cuts per um), against the platform's 32.3 ohm and 0.1733 fF. Every clock net together carries 51.66 ohm and 0.2109 fF per um of Steiner length, with 1.35 cuts per um.

Wire model from the fit
-----------------------

``flow/wire_rc.tcl`` sets the fitted layer values and these Steiner-length values for signal and clock wires. To take it into the flow, ``prepare_design`` in the flow setup needs one line after ``source $platform/setRC.tcl``::

    source flow/wire_rc.tcl

The fit columns above are that model, timed on the databases of run leaf_gates without any repair. The routed netlist with it reads as the tree with it, within 0.3 ps. It meets the design as a whole but not the worst paths. Placement's TNS becomes -544.5 ns against sign-off's -548.8 ns, and its worst slack -263.9 ps. On the 20 paths placement still reads 224 to 659 ps too well and the tree 210 to 602 ps, so the goal of 47 ps (5% of the period) is missed on every path. No single rate per um can follow these paths, because their worst nets were routed 2.7 to 4.5 times their Steiner length while the long nets as a whole were routed 1.48 times. Rates scaled to the 90th percentile of the detour (62.9 ohm and 0.432 fF per um) were tried on the routed netlist alone. Paths 4 to 10 and 12 to 18 came within 83 ps, paths 1 to 3 and 11 stayed 234 to 355 ps too good, paths 19 and 20 went 365 ps too bad, and the design fell to -970.3 ps with 9,474 failing endpoints, so that model was not kept.

With the fitted layers the global routes read 65 to 84 ps worse than sign-off on paths 1 to 9 (39 to 53 ps with the platform's layers), and their TNS moves from -455.8 to -574.7 ns. The tree and routing stages set ``set_wire_rc -clock -layer M5``, which replaces the file's clock values with the fitted M5 rates. With the file's clock values kept at the tree (one session, 257 s), the 20 paths came 5 to 36 ps closer to sign-off and the design's TNS went to -795.7 ns.

Long nets by layer
------------------

Routed wire of ``10_route`` by layer (``scripts/net_layers.py``, 70 to 90 s with the fit). No wire lies on M1 or above M7. The script stops on any DEF or SPEF statement that it does not parse, and it stopped on each of five damaged copies (an unknown wiring keyword, a missing ``END NETS``, a diagonal wire, an unknown SPEF line and a SPEF cut inside a net). The total of 1,477,855 um is within 0.3% of the detailed router's own figure for the run.

====================== ======= ========== ========== ====== ====== ====== ====== ====== ====== ======
nets                   count   wire um    cuts       M1 %   M2 %   M3 %   M4 %   M5 %   M6 %   M7 %
====================== ======= ========== ========== ====== ====== ====== ====== ====== ====== ======
signal, all            116,816 1,396,762  1,450,785  0.0    14.8   27.8   21.2   15.9   15.1   5.2
signal, over 100 um    3,532   535,344    265,803    0.0    10.1   17.0   20.3   21.9   23.2   7.5
clock, all             5,646   81,093     109,714    0.0    20.0   27.3   23.2   23.0   4.2    2.3
clock, over 100 um     89      13,751     4,671      0.0    3.1    8.9    21.8   46.7   9.6    9.8
====================== ======= ========== ========== ====== ====== ====== ====== ====== ====== ======

The long signal nets keep 27% of their wire on M2 and M3, and the clock nets 47%, although global routing gives clocks M4 to M7. The nets of the 20 paths with more than 30 um on M2 and M3:

================================================ ==================== ======= ======== ======== ========
net                                              driver               fanout  routed   M2, M3   paths
                                                                              (um)     (um)
================================================ ==================== ======= ======== ======== ========
``net23514``                                     BUFx10_ASAP7_75t_L   37      295.6    193.0    19, 20
``u_tracker/u_status/g_group[14].u_gate.enable`` OA21x2_ASAP7_75t_SL  3       164.0    130.3    8 paths
``net23506``                                     BUFx10_ASAP7_75t_L   36      152.6    113.7    19, 20
``u_tracker/net25694``                           BUFx5_ASAP7_75t_L    10      467.8    75.7     10 paths
``u_tracker/net19771``                           BUFx6f_ASAP7_75t_SL  3       206.2    51.8     19, 20
``u_tracker/_00144_``                            SDFHx4_ASAP7_75t_SL  7       122.7    42.9     19, 20
``net23504``                                     BUFx12f_ASAP7_75t_SL 16      65.0     35.0     19, 20
``net28305``                                     BUFx6f_ASAP7_75t_SL  5       45.1     32.6     5 paths
``u_tracker/u_displace/net25693``                BUFx2_ASAP7_75t_L    16      45.7     30.7     10 paths
================================================ ==================== ======= ======== ======== ========

``u_tracker/u_displace/net25693`` (``place25693``) has 31 of its 46 um on M2 and M3 and 2.8 kohm, and its own wire delay is 7 ps. The long wire on its path is the net ahead of it, which lies mostly on M4 to M7.

Not run
-------

The wire model was only used to time the existing databases. No stage ran with it, so its effect on the repairs at placement and at the tree, and on the netlist they would leave, is not known. Hold, the FF corner and the shift mode were not correlated. The clock values in ``flow/wire_rc.tcl`` were timed once at the tree and never at placement, where the clocks are ideal. The cause of the detour of ``u_tracker/net25694`` was read from track usage and not from the global router.

Run release_1_0 after detailed routing
--------------------------------------

The same four sessions on the databases of run release_1_0 (placement, tree, global routes and routing columns), against its whole sign-off run at SS. Every path but one ends in the T2 table of ``u_tracker`` and runs from the T1 table address through the displaced-line table's compare. Slack in ps at SS.

=== ======== ========= ======== ============ ======== ============================================================
#   signoff  placement tree     global_route route    endpoint
=== ======== ========= ======== ============ ======== ============================================================
1   -152.5   42.8      1.2      -58.9        -152.5   u_tracker/t2_table_entry[6]$_DFF_P_/D
2   -140.1   66.2      17.5     -53.9        -140.1   u_tracker/t2_table_entry[7]$_DFF_P_/D
3   -139.9   55.9      8.5      -48.5        -139.9   u_tracker/t2_table_entry[1]$_DFF_P_/D
4   -134.1   106.5     48.0     -46.6        -134.1   u_tracker/t2_table_state[1]$_DFF_P_/D
5   -134.0   91.7      40.6     -54.4        -134.0   u_tracker/t2_table_entry[3]$_DFF_P_/D
6   -133.6   93.6      50.1     -48.6        -133.6   u_tracker/t2_table_entry[2]$_DFF_P_/D
7   -130.9   72.1      23.8     -43.6        -130.9   u_tracker/t2_table_live$_DFF_P_/D
8   -121.4   51.5      23.6     -32.0        -121.4   u_tracker/t2_table_entry[4]$_DFF_P_/D
9   -120.3   46.9      45.5     -58.7        -120.3   u_tracker/t2_table_entry[0]$_DFF_P_/D
10  -115.6   79.4      51.0     -49.7        -115.6   u_tracker/t2_table_uses[1]$_DFF_P_/D
11  -110.2   92.9      78.3     -27.4        -110.2   u_tracker/t2_table_uses[0]$_DFF_P_/D
12  -109.7   70.5      28.4     -33.3        -109.7   u_tracker/t2_table_entry[5]$_DFF_P_/D
13  -105.6   124.3     70.5     -19.4        -105.6   u_tracker/t2_table_state[0]$_DFF_P_/D
14  -103.7   74.9      50.1     -12.9        -103.7   u_tracker/t2_table_slot[4]$_DFF_P_/D
15  -100.0   157.4     153.3    -42.5        -100.1   u_release/slot_ready_q$_SDFF_PP0_/D
16  -91.6    57.3      49.7     -22.5        -91.6    u_tracker/t2_table_slot[3]$_DFF_P_/D
17  -91.5    78.8      38.4     -17.8        -91.5    u_tracker/t2_table_slot[2]$_DFF_P_/D
18  -88.7    10.5      -13.3    -42.9        -88.7    u_tracker/u_retry/head_ready$_SDFF_PP0_/D
19  -87.3    105.3     79.3     -21.4        -87.3    u_tracker/t2_table_slot[1]$_DFF_P_/D
20  -86.6    108.9     68.0     -33.8        -86.6    u_tracker/t2_uses[1]$_SDFF_PP0_/D
=== ======== ========= ======== ============ ======== ============================================================

================== ========= ========== ========
column             worst ps  total ps   failing
================== ========= ========== ========
signoff            -152      -32004     1165
placement          -57       -570       98
tree               -29       -281       52
global_route       -81       -2916      259
route              -152      -31558     1154
================== ========= ========== ========

The routing stage equals sign-off on every path to 0.1 ps, as on run leaf_gates. The global routes now read better than sign-off, by 46 to 94 ps on the 20 paths (5 to 10% of the period), so they miss the 5% that the stages must hold before a detailed route on 18 of them. Placement reads 99 to 257 ps too well and the tree 75 to 253 ps. On run leaf_gates the global routes read within 53 ps, on the pessimistic side, and placement up to 813 ps too well, so resistance-aware layer assignment and the hand-built trunks have closed most of the gap after the tree, and detailed routing is now where these paths lose most. Where the 70 ps between the global routes and the routed wire goes (detours, layers or clock wire) was not traced on this run.

The sessions took 75 s (placement), 169 s (tree), 255 s (global routes) and 417 s (routing, with the extraction) at 4 threads, beside the sign-off run.

The routed wire of run release_1_0's final DEF by layer (``scripts/net_layers.py`` without the fit, 34 s), against run leaf_gates in the section Long nets by layer:

====================== ======= ========== ========== ====== ====== ====== ====== ====== ====== ======
nets                   count   wire um    cuts       M1 %   M2 %   M3 %   M4 %   M5 %   M6 %   M7 %
====================== ======= ========== ========== ====== ====== ====== ====== ====== ====== ======
signal, all            104,300 1,374,900  1,380,959  0.0    14.8   27.1   21.3   14.2   15.9   6.7
signal, over 100 um    3,399   523,799    263,542    0.0    10.2   16.5   21.4   19.1   22.1   10.7
clock, all             2,892   48,330     97,963     0.0    7.1    16.8   14.9   9.9    28.7   22.6
clock, over 100 um     15      2,326      550        0.0    0.1    0.4    0.9    2.8    59.5   36.3
====================== ======= ========== ========== ====== ====== ====== ====== ====== ====== ======

The hand-built trunks took the clock wire on M2 and M3 from 47% to 24%, and the long clock nets now lie on M6 and M7 almost whole. The long signal nets keep 27% of their wire on M2 and M3, as before, with 3 points more on M7.
