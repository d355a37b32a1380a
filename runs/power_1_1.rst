Power of release 1.1 over the workload frames (release-5)
=========================================================

Run release-5 measured 53.95 mW over the sustained workload's frames at the
typical corner, 4.30 mW below release 1.0's 58.25 mW (run r10). The goal of
release 1.1 is at most 49.5 mW, so it is missed by 4.45 mW and stands in
``signoff/pending``::

    PASS  power        5 of 5 items passed, 765 s
            note: activity is counted from 137183 to 552791 ns of the run's 624074
    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 53.95 (at most 49.5)

Three changes went into release 1.1 for power, each judged on its own
trial first:

* The clock tree's branches and repeaters are ``buf_8`` every 200 um in
  place of ``buf_16`` every 100 um, and its leaves ``buf_2`` (trials
  tree-1 to tree-9, *Clock tree power*). Clock buffers fell from 11.66 to
  9.43 mW although the tree grew from 1,624 to 1,905 buffers.
* The RTL clocks the lane's stages only when a voice enters them, keeps
  the fields that pass unchanged down the lane in rings of gated entries,
  and gates the decimator's steps and the configuration unit's counters by
  their load conditions (125 clock gates, 63 before). Registers fell from
  14.10 to 11.25 mW, the lane's from 6.4 to 4.5 uW per flop.
* The 62 new gated nets each got a tree of their own, whose leaves the tree
  builder took from its tree buffer (``buf_8``). Making those leaves
  ``buf_2`` (trial tree-11) cut the tree's estimate by a further 2.8 mW but
  spread the register arrivals to 0.69 ns of skew, over the 0.6 ns limit,
  so it was not kept.

The rest did not move: every SRAM access in the window is used (24.26 mW,
45% of the block), and the data buffers and hold cells rose by 0.47 mW with
the new gate enables and 400 more hold cells. The spare cells draw 0.20 mW
and the decap 0.06 mW of leakage. The remaining gap lies in the trees below
the new gates and in the lane's data-path registers, which load in 94% of
the cycles of the window.

The text and tables below were written by ``make power-breakdown`` with
``POWER_BEFORE`` naming run r10 (``scripts/power_breakdown.py``), from each
run's ``power/instances.tsv`` and final netlist.

Run r10: power_mw 58.25 (internal 47.25, switching 10.98, leakage 0.01, clock 11.81, sequential 14.10, combinational 8.08, macro 24.26) over 415,608 ns of the workload, its frames from 137,183 to 552,791 ns. The 195,951 instances sum to 58.25 mW.

Run release-5: power_mw 53.95 (internal 42.88, switching 11.00, leakage 0.07, clock 9.73, sequential 11.25, combinational 8.71, macro 24.26) over 415,608 ns of the workload, its frames from 137,183 to 552,791 ns. The 209,270 instances sum to 53.95 mW.

==============  ======  =============================================  =====  =============
sign-off group  r10 mW  classes here                                   mW     difference mW
==============  ======  =============================================  =====  =============
macro            24.26  SRAMs                                          24.26          +0.00
sequential       14.10  registers                                      14.10          +0.00
clock            11.81  clock buffers, clock gates                     11.81          -0.00
combinational     8.08  data buffers, other logic, tie and fill cells   8.08          -0.00
==============  ======  =============================================  =====  =============

==============  ============  =============================================  =====  =============
sign-off group  release-5 mW  classes here                                   mW     difference mW
==============  ============  =============================================  =====  =============
macro                  24.26  SRAMs                                          24.26          +0.00
sequential             11.25  registers                                      11.25          +0.00
clock                   9.73  clock buffers, clock gates                      9.73          -0.00
combinational           8.71  data buffers, other logic, tie and fill cells   8.71          -0.00
==============  ============  =============================================  =====  =============

==================================  =========  ======  =====  ===============  ============  ===========  =========
class                               r10 cells  r10 mW  r10 %  release-5 cells  release-5 mW  release-5 %  change mW
==================================  =========  ======  =====  ===============  ============  ===========  =========
SRAMs                                       8   24.26   41.7                8         24.26         45.0      -0.00
   u_phase.u_macro                          1    5.33    9.2                1          5.33          9.9      -0.00
   u_param_lo.u_macro                       1    4.38    7.5                1          4.38          8.1      +0.00
   u_param_hi.u_macro                       1    4.38    7.5                1          4.38          8.1      +0.00
   u_table_o0.u_macro                       1    2.05    3.5                1          2.05          3.8      +0.00
   u_table_o1.u_macro                       1    2.05    3.5                1          2.05          3.8      +0.00
   u_table_e1.u_macro                       1    2.05    3.5                1          2.05          3.8      -0.00
   u_table_e0.u_macro                       1    2.05    3.5                1          2.05          3.8      +0.00
   u_delay.u_macro                          1    1.97    3.4                1          1.97          3.6      +0.00
registers                               4,678   14.10   24.2            4,823         11.25         20.9      -2.84
clock buffers                           1,624   11.66   20.0            1,905          9.43         17.5      -2.23
   sg13g2_buf_16                          985    8.19   14.1                1          0.04          0.1      -8.15
   sg13g2_buf_4                           631    3.37    5.8              382          0.98          1.8      -2.39
   sg13g2_buf_2                             0    0.00    0.0              113          0.18          0.3      +0.18
   sg13g2_buf_8                             8    0.10    0.2            1,409          8.23         15.3      +8.13
clock gates                                63    0.15    0.3              125          0.30          0.6      +0.15
data buffers and hold cells             6,529    3.46    5.9            7,160          3.93          7.3      +0.47
   sg13g2_buf_1                         3,324    1.45    2.5            3,440          1.48          2.7      +0.03
   sg13g2_buf_2                         1,141    0.91    1.6            1,206          1.16          2.1      +0.25
   sg13g2_buf_4                           543    0.65    1.1              598          0.67          1.2      +0.01
   sg13g2_dlygate4sd3_1                 1,425    0.36    0.6            1,825          0.56          1.0      +0.20
   sg13g2_buf_8                            95    0.08    0.1               90          0.06          0.1      -0.03
   sg13g2_buf_16                            1    0.00    0.0                1          0.00          0.0      +0.00
antenna diodes, tie and fill cells    160,349    0.00    0.0          172,132          0.06          0.1      +0.06
   sg13g2_decap_8                           0    0.00    0.0           71,108          0.06          0.1      +0.06
   sg13g2_decap_4                           0    0.00    0.0            4,083          0.00          0.0      +0.00
   sg13g2_tiehi                         3,366    0.00    0.0            3,491          0.00          0.0      +0.00
   sg13g2_tielo                         1,121    0.00    0.0            1,165          0.00          0.0      +0.00
   sg13g2_antennanp                        56    0.00    0.0               42         -0.00         -0.0      -0.00
   sg13g2_fill_1                       13,627    0.00    0.0           14,739          0.00          0.0      +0.00
   sg13g2_fill_2                       13,101    0.00    0.0           14,179          0.00          0.0      +0.00
   sg13g2_fill_4                       11,423    0.00    0.0           10,779          0.00          0.0      +0.00
   sg13g2_fill_8                      117,655    0.00    0.0           52,546          0.00          0.0      +0.00
other logic                            22,700    4.62    7.9           23,117          4.72          8.7      +0.10
total                                 195,951   58.25  100.0          209,270         53.95        100.0      -4.30
==================================  =========  ======  =====  ===============  ============  ===========  =========

======================  ======  =========  ===============  ============  ===============  =====================  =========
unit                    r10 mW  r10 flops  r10 uW per flop  release-5 mW  release-5 flops  release-5 uW per flop  change mW
======================  ======  =========  ===============  ============  ===============  =====================  =========
u_lane                   13.29      1,346              6.4         11.95            1,465                    4.5      -1.34
clock tree               11.66          0                           9.43                0                             -2.23
u_phase                   5.73         33              6.6          5.70               33                    6.4      -0.03
u_param_lo                5.11         65              7.8          5.10               65                    7.8      -0.01
u_param_hi                5.05         65              7.3          5.02               65                    7.0      -0.02
u_table_o1                2.71         65              4.7          2.71               65                    4.5      -0.00
u_table_o0                2.67         65              4.4          2.64               65                    4.3      -0.03
u_table_e0                2.54         65              4.5          2.59               65                    4.6      +0.06
u_table_e1                2.52         65              3.9          2.52               65                    3.9      -0.00
u_delay                   2.36         33              3.5          2.34               33                    3.4      -0.02
u_decimator               2.27        452              3.3          1.94              460                    2.4      -0.33
u_config                  1.10      1,009              0.8          0.69            1,017                    0.3      -0.40
u_mixbus                  0.80        542              0.8          0.81              547                    0.8      +0.01
u_outbuf                  0.19        560              0.2          0.19              565                    0.3      -0.00
u_sequencer               0.15         43              2.8          0.15               43                    2.8      +0.00
u_ahb                     0.06        256              0.2          0.06              256                    0.2      -0.00
u_hreset_seen_core        0.01          2              4.4          0.01                2                    4.3      -0.00
u_aud_reset_seen_core     0.01          2              4.4          0.01                2                    4.4      +0.00
u_core_reset              0.01          2              4.4          0.01                2                    4.4      +0.00
u_core_reset_seen_hclk    0.00          2              2.2          0.00                2                    2.2      -0.00
u_hclk_reset              0.00          2              2.2          0.00                2                    2.2      -0.00
u_core_reset_seen_aud     0.00          2              0.5          0.00                2                    0.5      -0.00
u_aud_reset               0.00          2              0.5          0.00                2                    0.5      +0.00
fill cells                0.00          0                           0.06                0                             +0.06
======================  ======  =========  ===============  ============  ===============  =====================  =========
