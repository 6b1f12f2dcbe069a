==========================================================
worst-paths-1: the worst timing paths of route-3 by class
==========================================================

We timed route-3, the layout that signoff-3 passed, with the parasitics that
signoff-3 extracted, and sorted every endpoint's worst path into classes by the
names of its start and end. The run was as follows, with its work folder
outside the checkout::

    python3 scripts/worst_paths.py --def build/pnr/final.def \
      --parasitics build/signoff/full3/parasitics --work WORK

It ran four OpenROAD sessions one after the other, functional and shift mode
with setup at the slow corner and hold at the fast corner, each on one thread
in about 1.5 minutes and 1.4 GB, 6.5 minutes in all. Each session reads the DEF
with the kit's LEF and Liberty views, the SRAM's own views, the mode's SDC and
the sign-off SPEF of its corner, in the order of the sign-off session (SPEF,
SDC, SPEF again), and stops when a driver has no parasitics. The worst slacks
equal signoff-3's (setup +0.048 ns, hold +0.084 ns), and so do the slacks of
all 21,498 setup and 21,495 hold endpoints of the functional mode, and of the
shift mode's, to 0.0001 ns against the sign-off run's own timing output.

Classes
=======

The rules stand in the script, and the first that matches wins. Scan hops (SCD
pins and scan ports), the reset, clock-gate enables (every GATE pin, the
register file's write enables among them), SRAM read data, SRAM inputs and the
``dc_`` and ``ph_`` ports come first. The register-file read classes take every
path that ends at an operand register of a multiplier or of the adder, or at the
write-back's staging register, whatever starts it: the sequencer's read address,
an entry, or a write port through the bypass. Paths that no rule takes are named
by the modules at their two ends (two such classes, neither among the worst).

The columns describe each class's worst path:

- ends: endpoints in the class, and near: those within 0.3 ns of its worst slack
- cell and wire: cell arcs and wire delays of the data path, a wire delay being
  a pin's arrival less its driver's output
- skew: capture less launch clock latency, both with the 5% derates, and crpr:
  the credit for the shared part of the tree
- unc, setup or hold: clock uncertainty and the library check, and extern: the
  port delays
- stages: cells after the start, buf and buf_ns: buffers (delay cells
  included) and their delay, and inv: inverters
- apart: Manhattan distance between the start and end cells, and run: the
  Manhattan length through the centres of every cell on the path, in um

Tables
======

func mode, slow_1p08V_125C, setup: 21498 endpoints, worst +0.048 ns

::

    class                                          ends    worst  near    cell    wire    skew   crpr    unc   setup  extern  stages  buf  buf_ns  inv  apart    run
    ----------------------------------------------------------------------------------------------------------------------------------------------------------------
    register-file read to adder operand              64   +0.048    50   6.382   0.686  -0.182  0.099  0.240  +0.562   0.000      20    5   1.651    5    695   2728
    register-file read to multiplier operand        128   +0.059   102   6.156   0.912  -0.208  0.099  0.240  +0.525   0.000      14    4   1.129    0    717   3081
    SRAM inputs                                     912   +0.074     7   5.624   0.346  -1.283  0.000  0.240  +0.434   0.000      11    2   1.818    6   1385   3308
    register-file read to write-back                 25   +0.078    22   6.234   0.911  -0.255  0.083  0.240  +0.365   0.000      19    6   1.749    3    665   2599
    lane records to fit capture                     122   +0.080     4   6.664   0.230  -0.257  0.052  0.240  +0.581   0.000      16    5   1.894    8    654   3020
    lane pipeline                                  1738   +0.095    89   7.254   0.056  -0.194  0.194  0.240  +0.356   0.000      28    2   0.429    2     38   1359
    configuration, link and initialization          864   +0.101    20   6.981   0.164  -0.201  0.052  0.240  +0.366   0.000      15    8   2.464    1   2988   3030
    multiplier write-back into register file       1483   +0.107   113   6.955   0.186  -0.208  0.052  0.240  +0.356   0.000      14    8   4.523    3   1963   2133
    adder and load write into register file        2613   +0.140    89   6.562   0.278  -0.223  0.052  0.240  +0.610   0.000      28    2   0.448    9   1988   2218
    multiplier and adder stages                     588   +0.196    16   6.969   0.132  -0.247  0.166  0.240  +0.383   0.000      31    1   0.293    3    710   1409
    clock-gate enable                               133   +0.226    15   6.142   0.535  -0.701  0.052  0.240  +0.210   0.000       9    0   0.000    5   1388   2717
    CORDIC                                          841   +0.347    38   6.606   0.024  -0.315  0.052  0.240  +0.519   0.000      34    1   0.313    0    150    576
    scan chain                                     9854   +0.882     3   2.402   0.561  +0.084  0.000  0.240  +0.000   4.000       3    3   2.087    0   2781   2797
    fit control (sequencer, capture, write-back)    432   +1.087    14   6.087   0.036  -0.274  0.100  0.240  +0.376   0.000      26    0   0.000    0     91    648
    link ports (dc_)                                 70   +1.295    50   0.619   0.000  -0.302  0.000  0.240  +0.344   5.200       1    1   0.615    0     32     32
    SRAM read data (A_DOUT)                         768   +1.507   768   6.802   0.001  +0.876  0.000  0.240  +0.326   0.000       0    0   0.000    0    239    239
    other: g_lane[*].u_lane to u_fit.u_seq           89   +1.883    35   5.080   0.211  -0.290  0.052  0.240  +0.349   0.000      13    4   2.166    5    488   2157
    phase outputs (ph_)                              57   +3.081    47   1.149   0.006  +0.076  0.000  0.240  +0.000   3.600       1    1   0.349    0     36     54
    reset                                           716   +3.403     7   0.371   0.003  +0.000  0.000  0.000  +0.224   0.000       2    2   0.335    0    355    358
    other: albacore_iqc to albacore_iqc               1   +6.572     1   0.621   0.011  -0.177  0.000  0.240  +0.379   0.000       1    1   0.240    0    362    362

func mode, fast_1p32V_m40C, hold: 21495 endpoints, worst +0.084 ns

::

    class                                          ends    worst  near    cell    wire    skew   crpr    unc    hold  extern  stages  buf  buf_ns  inv  apart    run
    ----------------------------------------------------------------------------------------------------------------------------------------------------------------
    scan chain                                     9854   +0.084  9624   0.167   0.003  +0.162  0.025  0.050  -0.102   0.000       0    0   0.000    0    189    189
    fit control (sequencer, capture, write-back)    586   +0.089   411   0.145   0.001  +0.143  0.038  0.050  -0.100   0.000       0    0   0.000    0     46     46
    lane pipeline                                  1716   +0.109   988   0.152   0.002  +0.148  0.051  0.050  -0.101   0.000       0    0   0.000    0     91     90
    configuration, link and initialization          789   +0.109   732   0.185   0.003  +0.169  0.029  0.050  -0.110   0.000       0    0   0.000    0     80     80
    link ports (dc_)                                 70   +0.126    70   0.115   0.000  +0.039  0.000  0.050  -0.100   0.000       1    1   0.113    0     29     37
    multiplier and adder stages                     617   +0.154   313   0.149   0.001  +0.120  0.074  0.050  -0.100   0.000       0    0   0.000    0     52     52
    CORDIC                                          858   +0.182   477   0.134   0.001  +0.092  0.092  0.050  -0.097   0.000       0    0   0.000    0     17     17
    reset                                           713   +0.192     1   0.144   0.001  +0.097  0.096  0.050  -0.097   0.000       0    0   0.000    0      9      8
    phase outputs (ph_)                              57   +0.195    57   0.293   0.002  +0.049  0.000  0.050  +0.000   0.000       1    1   0.146    0     29     50
    SRAM inputs                                     912   +0.233   417   0.313   0.007  -0.347  0.000  0.050  +0.384   0.000       2    0   0.000    1    572    702
    lane records to fit capture                     108   +0.242    14   0.251   0.003  +0.100  0.029  0.050  -0.108   0.000       2    0   0.000    1    242    242
    other: albacore_iqc to albacore_iqc               1   +0.255     1   0.221   0.008  +0.026  0.000  0.050  -0.102   0.000       1    1   0.078    0    362    362
    register-file read to multiplier operand        128   +0.269    31   0.423   0.008  +0.237  0.025  0.050  -0.100   0.000       6    0   0.000    0    154    204
    register-file read to adder operand              64   +0.298    13   0.456   0.009  +0.262  0.044  0.050  -0.101   0.000       6    0   0.000    0     94    240
    adder and load write into register file        2085   +0.306   398   0.318   0.005  +0.113  0.045  0.050  -0.102   0.000       4    0   0.000    0     78    129
    multiplier write-back into register file       2011   +0.324   671   0.282   0.003  +0.050  0.038  0.050  -0.102   0.000       2    0   0.000    0     94    182
    clock-gate enable                               133   +0.416     2   0.188   0.006  -0.181  0.045  0.050  -0.046   0.000       0    0   0.000    0    319    318
    register-file read to write-back                 25   +0.536    18   0.475   0.019  +0.046  0.038  0.050  -0.101   0.000       6    0   0.000    0    404    445
    SRAM read data (A_DOUT)                         768   +1.591   768   2.214   0.000  +0.666  0.000  0.050  -0.093   0.000       0    0   0.000    0    507    507

shift mode, slow_1p08V_125C, setup: 20585 endpoints, worst +16.302 ns

::

    class                                          ends    worst  near    cell    wire    skew   crpr    unc   setup  extern  stages  buf  buf_ns  inv  apart    run
    ----------------------------------------------------------------------------------------------------------------------------------------------------------------
    reset                                           715  +16.302    43   3.244   0.252  +0.000  0.000  0.000  +0.203   0.000      24   23   2.993    0   2675   4609
    scan chain                                     9854  +16.882     3   2.402   0.561  +0.084  0.000  0.240  +0.000  20.000       3    3   2.087    0   2781   2797
    register-file read to adder operand              64  +32.048    50   6.383   0.686  -0.181  0.099  0.240  +0.562   0.000      20    5   1.651    5    695   2728
    register-file read to multiplier operand        128  +32.059   102   6.157   0.912  -0.208  0.099  0.240  +0.525   0.000      14    4   1.129    0    717   3081
    register-file read to write-back                 25  +32.078    22   6.234   0.911  -0.255  0.083  0.240  +0.365   0.000      19    6   1.749    3    665   2599
    lane records to fit capture                     122  +32.080     4   6.664   0.230  -0.257  0.052  0.240  +0.581   0.000      16    5   1.894    8    654   3020
    lane pipeline                                  1738  +32.095    89   7.254   0.056  -0.194  0.194  0.240  +0.356   0.000      28    2   0.429    2     38   1359
    configuration, link and initialization          864  +32.101    20   6.981   0.164  -0.201  0.052  0.240  +0.366   0.000      15    8   2.464    1   2988   3030
    multiplier write-back into register file       1483  +32.107   113   6.955   0.186  -0.208  0.052  0.240  +0.356   0.000      14    8   4.523    3   1963   2133
    adder and load write into register file        2613  +32.140    89   6.562   0.278  -0.223  0.052  0.240  +0.610   0.000      28    2   0.448    9   1988   2218
    multiplier and adder stages                     588  +32.196    16   6.969   0.132  -0.247  0.166  0.240  +0.383   0.000      31    1   0.293    3    710   1409
    clock-gate enable                               133  +32.226    15   6.142   0.535  -0.701  0.052  0.240  +0.210   0.000       9    0   0.000    5   1388   2717
    CORDIC                                          841  +32.347    38   6.606   0.024  -0.315  0.052  0.240  +0.519   0.000      34    1   0.313    0    150    576
    fit control (sequencer, capture, write-back)    432  +33.087    13   6.087   0.036  -0.274  0.100  0.240  +0.376   0.000      26    0   0.000    0     91    648
    link ports (dc_)                                 70  +33.295    50   0.619   0.000  -0.302  0.000  0.240  +0.344   5.200       1    1   0.615    0     32     32
    SRAM read data (A_DOUT)                         768  +33.507   768   6.802   0.001  +0.876  0.000  0.240  +0.326   0.000       0    0   0.000    0    239    239
    other: g_lane[*].u_lane to u_fit.u_seq           89  +33.883    35   5.080   0.211  -0.290  0.052  0.240  +0.349   0.000      13    4   2.166    5    488   2157
    phase outputs (ph_)                              57  +35.081    47   1.149   0.006  +0.076  0.000  0.240  +0.000   3.600       1    1   0.349    0     36     54
    other: albacore_iqc to albacore_iqc               1  +38.572     1   0.621   0.011  -0.177  0.000  0.240  +0.379   0.000       1    1   0.240    0    362    362

shift mode, fast_1p32V_m40C, hold: 19871 endpoints, worst +0.084 ns

::

    class                                          ends    worst  near    cell    wire    skew   crpr    unc    hold  extern  stages  buf  buf_ns  inv  apart    run
    ----------------------------------------------------------------------------------------------------------------------------------------------------------------
    scan chain                                     9854   +0.084  9624   0.167   0.003  +0.162  0.025  0.050  -0.102   0.000       0    0   0.000    0    189    189
    fit control (sequencer, capture, write-back)    586   +0.089   411   0.145   0.001  +0.143  0.038  0.050  -0.100   0.000       0    0   0.000    0     46     46
    lane pipeline                                  1716   +0.109   988   0.152   0.002  +0.148  0.051  0.050  -0.101   0.000       0    0   0.000    0     91     90
    configuration, link and initialization          789   +0.109   732   0.185   0.003  +0.169  0.029  0.050  -0.110   0.000       0    0   0.000    0     80     80
    link ports (dc_)                                 70   +0.126    70   0.115   0.000  +0.039  0.000  0.050  -0.100   0.000       1    1   0.113    0     29     37
    multiplier and adder stages                     617   +0.154   313   0.149   0.001  +0.120  0.074  0.050  -0.100   0.000       0    0   0.000    0     52     52
    CORDIC                                          858   +0.182   477   0.134   0.001  +0.092  0.092  0.050  -0.097   0.000       0    0   0.000    0     17     17
    reset                                             1   +0.192     1   0.144   0.001  +0.097  0.096  0.050  -0.097   0.000       0    0   0.000    0      9      8
    phase outputs (ph_)                              57   +0.195    57   0.293   0.002  +0.049  0.000  0.050  +0.000   0.000       1    1   0.146    0     29     50
    lane records to fit capture                     108   +0.242    14   0.251   0.003  +0.100  0.029  0.050  -0.108   0.000       2    0   0.000    1    242    242
    other: albacore_iqc to albacore_iqc               1   +0.255     1   0.221   0.008  +0.026  0.000  0.050  -0.102   0.000       1    1   0.078    0    362    362
    register-file read to multiplier operand        128   +0.269    31   0.423   0.008  +0.237  0.025  0.050  -0.100   0.000       6    0   0.000    0    154    204
    register-file read to adder operand              64   +0.298    13   0.456   0.009  +0.262  0.044  0.050  -0.101   0.000       6    0   0.000    0     94    240
    adder and load write into register file        2085   +0.306   398   0.318   0.005  +0.113  0.045  0.050  -0.102   0.000       4    0   0.000    0     78    129
    multiplier write-back into register file       2011   +0.324   671   0.282   0.003  +0.050  0.038  0.050  -0.102   0.000       2    0   0.000    0     94    182
    clock-gate enable                               133   +0.416     2   0.188   0.006  -0.181  0.045  0.050  -0.046   0.000       0    0   0.000    0    319    318
    register-file read to write-back                 25   +0.536    18   0.475   0.019  +0.046  0.038  0.050  -0.101   0.000       6    0   0.000    0    404    445
    SRAM read data (A_DOUT)                         768   +1.591   768   2.214   0.000  +0.666  0.000  0.050  -0.093   0.000       0    0   0.000    0    507    507

Where the worst setup paths stand, from the functional session at the slow
corner (cell centres in um, the die being 2,952 by 1,860 and the fit band
lying between y = 603 and y = 1,259):

.. list-table::
   :header-rows: 1

   * - Class
     - Start
     - End
     - Path passes
   * - register-file read to adder operand
     - u_fit.u_seq.control[32] (1157, 928)
     - u_fit.u_adder.b_q[12] (692, 697)
     - x 692 to 2034
   * - register-file read to multiplier operand
     - u_fit.u_seq.control[78] (1132, 939)
     - u_fit.u_mul0.a_q[18] (460, 894)
     - x 460 to 2154
   * - SRAM inputs
     - g_lane[0].u_lane.tag[13][4] (1111, 1559)
     - g_lane[0].u_lane.u_rechi_b0.u_macro/A_WEN (2310, 1745)
     - x 1111 to 2421
   * - register-file read to write-back
     - u_fit.u_seq.control[15] (1175, 1000)
     - u_fit.u_writeback.stage_data[11] (607, 902)
     - x 607 to 2014
   * - lane records to fit capture
     - g_lane[0].u_lane.valid[13] (460, 1510)
     - u_fit.u_capture.held[78] (785, 1181)
     - x 392 to 1822
   * - multiplier write-back into register file
     - u_fit.u_mul0.result_s[27] (542, 1106)
     - u_fit.u_regfile.g_entry[57].stored[27] (2094, 694)
     - x 542 to 2117
   * - configuration, link and initialization
     - g_lane[0].u_lane.u_memory.bank_ready (588, 1537)
     - u_config.response[24] (2790, 750)
     - x 588 to 2790

The registers of the fit engine, from the same session (mean and 10 to 90%
range, um):

.. list-table::
   :header-rows: 1

   * - Module
     - Registers
     - Mean
     - x range
     - y range
   * - u_fit.u_regfile
     - 4,096
     - (1621, 923)
     - 785 to 2406
     - 648 to 1196
   * - u_fit.u_seq
     - 202
     - (641, 1045)
     - 317 to 1190
     - 932 to 1196
   * - u_fit.u_adder
     - 289
     - (490, 736)
     - 285 to 690
     - 641 to 886
   * - u_fit.u_mul0
     - 287
     - (470, 947)
     - 346 to 576
     - 796 to 1113
   * - u_fit.u_mul1
     - 287
     - (2354, 1055)
     - 1610 to 2694
     - 894 to 1219
   * - u_fit.u_capture
     - 292
     - (663, 1191)
     - 430 to 916
     - 1159 to 1230
   * - u_fit.u_writeback
     - 188
     - (307, 1012)
     - 176 to 577
     - 406 to 1359

Reading the setup classes
=========================

The three register-file read classes are the worst, at +0.048, +0.059 and
+0.078 ns, and most of their endpoints are close behind (50 of 64, 102 of 128
and 22 of 25 within 0.3 ns). Each worst path starts at a read-address register
of the sequencer and ends at an operand register at the west end of the fit
band. Five of the seven read ports feed units that global placement put at the
band's west end (multiplier 0, the adder and the write-back, with the capture
beside them), and the sequencer reaches from there to x = 1,190, its
read-address registers on these paths standing at x = 1,132 to 1,175. The
register file's 4,096 flip-flops spread over 1.6 mm around x = 1,621, and
multiplier 1 stands east of them. A read therefore runs east to the selected
entries and back: the adder path starts at (1157, 928), turns at
x = 2,034 and ends at (692, 697), 695 um apart but 2,728 um of run, and the
multiplier 0 path runs 3,081 um for 717 um between its ends.

Cells carry the delay (6.2 to 6.4 ns), not the wires (0.7 to 0.9 ns), with four
to six buffers taking 1.1 to 1.7 ns. The slow cells are small mux gates that
drive long nets, so the distance shows up as load on them. From signoff-3's
setup report (fanout, cap in fF, slew, delay, time)::

         6  468.5656    0.1952    0.1124    3.0638 ^ rebuffer56543/Y (sg13g2_inv_8)
         1  202.3028    0.5302    0.5335    6.2710 v rebuffer27696/X (sg13g2_buf_2)
         1   68.5992    0.9001    1.0043    7.2752 ^ _109334_/Y (sg13g2_nor2_1)
         1  178.1038    0.8765    0.7919    9.0648 v _174598_/Y (sg13g2_nand2b_2)

and on the multiplier 0 operand path::

         1   76.4686    1.3841    1.2499    6.0609 v _133135_/Y (sg13g2_nand4_1)
         1  283.8223    0.7837    1.2282    7.2892 v _133151_/X (sg13g2_or4_2)

The clock takes about 0.1 ns more from these paths. The sequencer is clocked
from the free tree (2.078 ns, late) and the operand registers from behind the
fit datapath gate (1.871 to 1.897 ns, early). The two share the tree down to
clkbuf_leaf_2_clk at 1.04 ns, and without the derates the two branches differ
by about 0.01 ns, so the -0.18 to -0.21 ns of skew is the 5% derates, of which
the shared part comes back as 0.099 ns of CRPR.

The multiplier write-back (+0.107 ns) has the most endpoints close to its
worst of the critical classes, 113 of 1,483 within 0.3 ns, of which 69 start at
multiplier 0's result or write address and 44 at multiplier 1's. Its worst path
runs from multiplier 0's result register at (542, 1106) to entry 57 at
(2094, 694), 1,963 um apart, and buffers dominate it. A chain of eight buf_1
takes 4.52 ns (0.48 to 0.68 ns each) and three inv_1 another 1.50 ns, against
0.19 ns of wire. The adder's write-back (+0.140 ns) has the same shape, from
(518, 754) to entry 39 at (2177, 1083), and so does the clock-gate class, whose
worst path is multiplier 0's write address reaching entry 46's gate at
(1867, 1155).

The cause of the band's worst paths is therefore the distance between the
register file and its users, which shows as load on small gates and as chains
of minimum-size repeaters rather than as wire delay. The specification's
floorplan puts the register file at the centre of the band with a multiplier on
each side, and the placement follows it. But the fit engine fills the band's
2,453 um width, so the register file spreads over 1.6 mm of it and a unit at
its side stands 1.1 to 1.3 mm from its centre. Multiplier 0, the adder, the
capture and the write-back all stand on the west side, so five of the seven
read ports and three of the four write ports span the register file from its
west end.

The SRAM inputs stand at +0.074 ns with only 7 endpoints within 0.3 ns, all at
the rec_hi macros of the east column (A_WEN, A_ADDR, A_MEN and A_DIN). Lane 0's
tag[13][4] at (1111, 1559) drives A_WEN of rechi_b0, the east macro of row N1,
at (2310, 1745). Two weak buffers (buf_1 0.867 ns, buf_2 0.951 ns) and six
inverters carry it, and the skew is -1.283 ns because the macro's clock pin
(0.818 ns) is that much ahead of the launching register (2.100 ns). The SRAM
advance is 1.10 to 1.16 ns at this layout against about 0.9 ns in the
specification (listed as open in signoff-3), and these inputs pay for the
difference.

Of the rest, the lane pipeline (+0.095 ns) is logic depth, 28 stages over
38 um in the moment update. The lane records to the fit capture (+0.080 ns, 4
near) run 3,020 um from lane 0's valid[13] at (460, 1510) to the capture at
(785, 1181) by way of x = 1,822, through five buffers (1.89 ns) and eight
inverters. The configuration class (+0.101 ns) ends at u_config.response[24],
which stands at (2790, 750) at the east end, while u_config's registers stand
between x = 45 and x = 204. Its path from lane 0's memory control at
(588, 1537) runs 2,988 um through eight buffers (2.46 ns).

Reading the hold classes
========================

Hold is closest on hops without logic whose capturing register sits on a gated
branch that, at the fast corner, arrives after the free one. The scan hop from
ph_phase1[5] at (2923, 338) to lane 1's CORDIC stage[7][45] at (2923, 527)
launches at 0.805 ns on the free tree and captures at 0.967 ns behind the lane
clock gate (+0.084 ns), and 9,624 of the 9,854 scan hops lie within 0.3 ns of
it. The sequencer to multiplier 0 control hop (+0.089 ns) launches at 0.795 ns
and captures at 0.939 ns behind the fit datapath gate. Without the derates the
gated branch arrives 0.06 to 0.07 ns after the free one at the fast corner,
against 0.01 ns at the slow corner, and the derates make up the rest of the
0.14 to 0.16 ns of skew. Of the worst hold paths, only those of the ``dc_``
inputs and the ``ph_`` outputs carry a delay cell, one each.

The shift-mode hold table equals the functional one, less the SRAM inputs (A_MEN
is held low in shift) and the reset's removal checks (rst_n drives the
flip-flops straight and its removal is not checked). Shift-mode setup is led by
the reset (+16.30 ns, rst_n through 23 buffers to ph_phase0[15] at (2923, 1646),
4,609 um of run) and the scan_out ports (+16.88 ns). The functional paths are
timed at 40 ns there too and have 32 ns more slack.

What was not run
================

- The typical corner, hold at the slow corner and setup at the fast corner.
- Only the worst path of each class is broken down. The near count is of
  endpoints, and the other paths within 0.3 ns may differ from the worst one.
- Coordinates are cell centres and the run is Manhattan between them, not the
  routed length.
- The script was seen to fail on a bad input. Given a SPEF cut after half its
  nets, the first session stopped with "39830 drivers have no parasitics and 0
  have part of them" and the script reported FAIL.
