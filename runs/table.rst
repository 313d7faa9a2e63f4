====
Runs
====

Runs 1 to 7 placed the level with ideal clocks and were timed at the slow
corner (1.08 V, 125 C) in ``func`` mode, with 5% OCV, 0.25 ns setup
uncertainty, scan flops, lockup latches and clock gates in. Slack is in ns.
For those runs hold is the slow corner's with ideal clocks, before any hold
repair, and overflow is the global placer's final density overflow. From
run 8 on, the clock is propagated, setup is the slow corner's and hold the
fast corner's after repair, both on placement parasitics, and overflow is
the global router's total. Cell area counts placed standard cells (ties, scan and
repair buffers included). Utilization is the project's figure for the
partition (cell area over the core less the SRAMs) and the band's for the top.

===  ==========  ============  ===========  =====  ======  =======  ======  ========  ======  ==========  ===========  ======================================
run  date        commit        level        stage  WNS     TNS      hold    overflow  DRC     cell area   utilization  record
===  ==========  ============  ===========  =====  ======  =======  ======  ========  ======  ==========  ===========  ======================================
1    2026-12-22  699ff36 [1]   rake_finger  place  -2.718  -61.61   --      --        --      --          --           :doc:`rake_finger_chain_end`
2    2026-12-22  c06d9c0       rake_finger  place  -1.640  -52.76   -0.545  0.099     --      392,896     54.7%        :doc:`rake_finger_carry_mapping`
3    2026-12-22  93ab2e3       rake_finger  place  0.007   0.00     -0.594  0.099     --      368,447     51.3%        :doc:`rake_finger_carry_mapping`
4    2026-12-22  93ab2e3       rake_top     place  0.943   0.00     0.230   0.099     --      445,680     49.0%        :doc:`rake_top_first_placement`
5    2026-12-22  9760f69       rake_finger  place  0.249   0.00     -0.587  0.099     --      380,324     52.9%        :doc:`rake_finger_chain_end`
6    2026-12-22  f61cfc5       rake_finger  place  0.449   0.00     -0.587  0.099     --      380,347     52.9%        :doc:`rake_finger_chain_end`
7    2026-12-22  f61cfc5       rake_top     place  0.819   0.00     0.229   0.100     --      444,773     48.9%        :doc:`rake_top_first_placement`
8    2026-12-22  87891b5 [2]   rake_finger  cts    0.354   0.00     0.053   --        --      389,207     54.1%        :doc:`rake_finger_clock_tree`
9    2026-12-22  87891b5       rake_finger  cts    0.354   0.00     0.053   --        --      389,344     54.2%        :doc:`rake_finger_clock_tree`
10   2026-12-22  87891b5       rake_finger  grt    --      --       --      19,775    --      --          --           :doc:`rake_finger_spine_overflow`
11   2026-12-22  3d24e7f       rake_finger  sign   --      --       --      --        --      --          --           :doc:`rake_finger_signoff`
12   2026-12-22  af27276 [3]   rake_finger  cts    0.254   0.00     0.053   --        --      391,812     54.5%        :doc:`rake_finger_clock_tree`
13   2026-12-22  af27276 [3]   rake_finger  grt    --      --       --      16,521    --      --          --           :doc:`rake_finger_spine_overflow`
14   2026-12-22  6419042 [4]   rake_top     cts    0.473   0.00     0.050   --        --      504,681     55.5%        :doc:`rake_top_clock_tree`
15   2026-12-22  af27276 [3]   rake_top     grt    0.676   0.00     0.050   4,132     --      505,597     55.6%        :doc:`rake_top_clock_tree`
16   2026-12-22  4f2a23b [5]   rake_top     grt    0.105   0.00     0.052   0         --      514,386     56.6%        :doc:`rake_top_clock_tree`
17   2026-12-22  da1a5aa       rake_top     sign   --      --       --      --        --      --          --           :doc:`rake_top_signoff`
18   2026-12-22  6e7d7ab       rake_top     drt    --      --       --      0         0 [6]   --          --           :doc:`rake_top_clock_tree`
19   2026-12-22  d5145bd [7]   rake_finger  grt    -5.560  -341.45  --      19,396    --      --          53.4%        :doc:`rake_finger_spine_gateways`
20   2026-12-22  d5145bd [7]   rake_finger  grt    -4.980  -255.33  --      28,550    --      --          --           :doc:`rake_finger_spine_gateways`
21   2026-12-22  d5145bd [7]   rake_finger  grt    -5.604  -330.87  --      11,499    --      --          --           :doc:`rake_finger_spine_gateways`
22   2026-12-22  d5145bd [7]   rake_finger  grt    -2.525  -48.13   --      145       --      --          --           :doc:`rake_finger_spine_gateways`
23   2026-12-22  be9324e       rake_finger  cts    --      --       --      --        --      --          --           :doc:`rake_finger_spine_gateways`
24   2026-12-22  be9324e [8]   rake_finger  grt    --      --       --      673       --      --          53.6%        :doc:`rake_finger_spine_gateways`
25   2026-12-22  702e311 [9]   rake_finger  grt    -0.679  -4.04    0.003   0         --      --          --           :doc:`rake_finger_spine_gateways`
26   2026-12-22  702e311       rake_finger  grt    -0.488  -2.63    0.025   0         --      369,320     53.7%        :doc:`rake_finger_spine_gateways`
27   2026-12-22  e4d3619 [10]  rake_finger  drt    -0.488  -2.63    0.025   0         27      --          --           :doc:`first_full_pass`
28   2026-12-22  e4d3619 [11]  rake_top     drt    0.045   0.00     -0.194  0         0       --          --           :doc:`first_full_pass`
29   2026-12-23  e4d3619       rake_finger  sign   -2.590  -137.20  -0.107  --        7       411,816     --           :doc:`first_full_pass`
30   2026-12-23  e4d3619 [12]  rake_top     sign   -0.194  -1.40    0.018   --        --      --          --           :doc:`first_full_pass`
31   2026-12-23  e725041 [13]  rake_top     drt    0.084   0.00     -0.142  0         3       --          --           :doc:`first_full_pass`
32   2026-12-23  e725041 [14]  rake_top     sign   -0.286  -2.30    0.079   --        --      519,670     --           :doc:`first_full_pass`
33   2026-12-23  e87a0be [15]  rake_top     sign   -0.286  -2.30    0.079   --        12,332  519,668     --           :doc:`first_full_pass`
34   2026-12-23  --- [16]      rake_finger  eco    -3.044  -87.22   0.051   --        --      --          --           :doc:`rake_finger_eco`
35   2026-12-23  --- [16]      rake_finger  eco    -2.429  -73.51   0.050   --        --      --          --           :doc:`rake_finger_eco`
36   2026-12-23  --- [16]      rake_finger  eco    -1.261  -14.45   -0.012  --        20      --          --           :doc:`rake_finger_eco`
37   2026-12-23  --- [17]      rake_top     eco    0.318   0.00     0.067   --        --      --          --           :doc:`rake_finger_eco`
38   2026-12-23  4e426c5 [18]  rake_finger  eco    -1.261  -14.45   -0.012  --        20      --          --           :doc:`rake_finger_eco`
39   2026-12-23  4e426c5 [19]  rake_finger  sign   -1.261  -14.45   -0.011  --        7       422,075     --           :doc:`rake_finger_eco`
40   2026-12-23  18550e8 [20]  rake_top     drt    -0.091  -0.09    0.062   0         0       --          --           :doc:`rake_finger_eco`
41   2026-12-23  --- [21]      rake_finger  grt    --      --       --      --        --      --          --           :doc:`rake_finger_closure`
42   2026-12-23  --- [21]      rake_finger  grt    --      --       --      582       --      --          --           :doc:`rake_finger_closure`
43   2026-12-23  --- [21]      rake_finger  grt    -1.016  -61.97   --      --        --      --          --           :doc:`rake_finger_closure`
44   2026-12-23  --- [21]      rake_finger  grt    -0.309  -1.15    0.003   0         --      --          --           :doc:`rake_finger_closure`
45   2026-12-23  --- [21]      rake_finger  grt    -0.139  -0.34    0.013   0         --      --          --           :doc:`rake_finger_closure`
46   2026-12-23  --- [21]      rake_finger  grt    --      --       --      --        --      --          --           :doc:`rake_finger_closure`
47   2026-12-23  --- [21]      rake_finger  grt    -0.131  -0.38    0.048   0         --      --          --           :doc:`rake_finger_closure`
48   2026-12-23  73307d5 [22]  rake_finger  grt    --      --       --      167       --      --          --           :doc:`rake_finger_closure`
49   2026-12-23  67f6887 [23]  rake_finger  grt    0.049   0.00     0.080   0         --      --          --           :doc:`rake_finger_closure`
50   2026-12-23  a3227d3 [24]  rake_top     grt    0.647   0.00     -0.015  0         --      --          --           :doc:`rake_finger_closure`
51   2026-12-23  7feab3d [25]  rake_finger  eco    -1.403  -17.98   0.035   --        2       --          --           :doc:`rake_finger_closure`
52   2026-12-23  fd66a40 [26]  rake_finger  eco    0.051   0.00     0.081   0         0       --          --           :doc:`rake_finger_closure`
53   2026-12-23  9b144ed [27]  rake_top     grt    0.601   0.00     0.051   0         --      --          --           :doc:`rake_finger_closure`
54   2026-12-23  fd66a40 [28]  rake_finger  sign   0.051   0.00     0.045   --        0       --          --           :doc:`rake_finger_closure`
55   2026-12-23  b13e1dc [29]  rake_finger  eco    0.051   0.00     0.082   0         0       --          --           :doc:`rake_finger_closure`
56   2026-12-23  b13e1dc [30]  rake_finger  sign   0.051   0.00     0.051   --        0       429,801     --           :doc:`rake_finger_closure`
57   2026-12-23  b13e1dc [31]  rake_top     eco    0.636   0.00     0.048   0         0       --          --           :doc:`rake_finger_closure`
58   2026-12-23  b13e1dc [32]  rake_top     sign   --      --       --      --        --      --          --           :doc:`rake_finger_closure`
59   2026-12-23  f1814c4 [33]  rake_top     eco    0.630   0.00     0.022   0         0       --          --           :doc:`rake_finger_closure`
60   2026-12-23  f1814c4 [34]  rake_top     sign   0.625   0.00     0.053   --        0       565,882     --           :doc:`rake_finger_closure`
61   2026-12-24  7d9fc57 [35]  rake_finger  eco    0.051   0.00     0.082   0         0       --          --           :doc:`rake_finger_closure`
62   2026-12-24  7d9fc57 [36]  rake_finger  sign   0.051   0.00     0.051   --        0       429,801     --           :doc:`rake_finger_closure`
63   2026-12-24  868079d [37]  rake_top     eco    0.574   0.00     0.056   0         0       --          --           :doc:`rake_finger_closure`
64   2026-12-24  ee930be [38]  rake_finger  pvir   0.047   0.00     0.082   --        0       --          --           :doc:`power_virus_eco`
65   2026-12-24  ee930be [39]  rake_finger  sign   0.047   0.00     0.053   --        0       429,801     --           :doc:`power_virus_eco`
66   2026-12-24  868079d [40]  rake_top     sign   0.572   0.00     0.056   --        0       565,714     --           :doc:`rake_finger_closure`
67   2026-12-24  1642609 [41]  rake_top     eco    0.575   0.00     0.055   0         0       --          --           :doc:`rake_finger_closure`
68   2026-12-24  1642609 [42]  rake_top     pvir   0.572   0.00     0.062   --        0       --          --           :doc:`release_1_0`
69   2026-12-24  1642609 [43]  rake_finger  sign   0.051   0.00     0.051   --        0       429,801     --           :doc:`release_1_0`
70   2026-12-24  1642609 [43]  rake_top     sign   0.573   0.00     0.063   --        0       565,735     --           :doc:`release_1_0`
71   2026-12-24  1642609 [43]  rake_finger  sign   0.047   0.00     0.053   --        0       429,801     --           :doc:`release_1_0`
72   2026-12-24  1642609 [44]  rake_top     sign   --      --       --      --        3       --          --           :doc:`release_1_0`
73   2026-12-24  1642609 [45]  rake_finger  sign   0.051   0.00     0.051   --        0       429,801     --           :doc:`release_1_0`
74   2026-12-24  1642609 [45]  rake_top     sign   0.573   0.00     0.063   --        0       565,735     --           :doc:`release_1_0`
75   2026-12-24  6a4f872 [46]  rake_finger  pvir   0.047   0.00     0.084   --        0       --          --           :doc:`power_virus_eco`
76   2026-12-24  6a4f872 [47]  rake_finger  sign   0.047   0.00     0.053   --        0       429,801     --           :doc:`power_virus_eco`
77   2026-12-24  6a4f872 [47]  rake_top     sign   0.569   0.00     0.062   --        0       --          --           :doc:`power_virus_eco`
78   2026-12-24  22aab2a [48]  rake_finger  sign   0.051   0.00     0.051   --        0       429,801     --           :doc:`release_1_0`
79   2026-12-24  22aab2a [48]  rake_top     sign   0.573   0.00     0.063   --        0       565,735     --           :doc:`release_1_0`
80   2026-12-24  14847d2 [49]  rake_top     eco    0.594   0.00     0.048   0         0       --          --           :doc:`rake_top_repeatability`
81   2026-12-24  dfa263b [50]  rake_finger  eco    -1.002  -15.33   0.074   0         0       --          --           :doc:`spare_cells`
82   2026-12-24  ba07d12 [51]  rake_finger  eco    -0.882  -3.41    0.111   0         0       --          --           :doc:`spare_cells`
83   2026-12-24  d97d79c [52]  rake_finger  eco    0.031   0.00     0.112   0         0       --          --           :doc:`spare_cells`
84   2026-12-24  d97d79c [53]  rake_finger  sign   0.031   0.00     0.112   --        0       445,682     --           :doc:`release_1_1_main_build`
85   2026-12-24  d97d79c [53]  rake_top     eco    0.131   0.00     -0.031  0         0       --          --           :doc:`release_1_1_main_build`
86   2026-12-24  d97d79c [53]  rake_top     sign   0.131   0.00     0.021   --        0       575,916     --           :doc:`release_1_1_main_build`
87   2026-12-24  d97d79c [54]  rake_top     eco    0.131   0.00     -0.031  0         0       --          --           :doc:`release_1_1_main_build`
88   2026-12-24  d97d79c [53]  rake_finger  pvir   0.030   0.00     0.112   --        0       --          --           :doc:`release_1_1_main_build`
89   2026-12-24  d97d79c [55]  rake_finger  sign   --      --       --      --        --      --          --           :doc:`release_1_1_main_build`
90   2026-12-24  500b6b5 [56]  rake_finger  pvir   0.030   0.00     0.112   --        0       --          --           :doc:`release_1_1_main_build`
91   2026-12-24  500b6b5 [56]  rake_finger  sign   0.030   0.00     0.112   --        0       445,687     --           :doc:`release_1_1_main_build`
92   2026-12-24  d97d79c [53]  rake_top     pvir   0.124   0.00     -0.046  --        0       --          --           :doc:`release_1_1_main_build`
93   2026-12-24  d97d79c [57]  rake_top     sign   --      --       --      --        0       --          --           :doc:`release_1_1_main_build`
94   2026-12-24  500b6b5 [56]  rake_top     sign   0.124   0.00     0.018   --        0       575,916     --           :doc:`release_1_1_main_build`
95   2026-12-24  d97d79c [58]  rake_finger  sign   0.031   0.00     0.112   --        0       445,682     --           :doc:`release_1_1_main_build`
96   2026-12-24  d97d79c [58]  rake_top     sign   0.131   0.00     0.021   --        0       575,916     --           :doc:`release_1_1_main_build`
97   2026-12-24  d97d79c [59]  rake_finger  sign   0.030   0.00     0.112   --        0       445,687     --           :doc:`release_1_1_main_build`
98   2026-12-24  9af7b10 [60]  rake_top     pvir   0.124   0.00     -0.046  --        0       --          --           :doc:`release_1_1`
99   2026-12-25  9af7b10 [61]  rake_finger  sign   0.031   0.00     0.112   --        0       445,682     --           :doc:`release_1_1`
100  2026-12-25  9af7b10 [61]  rake_top     sign   0.131   0.00     0.021   --        0       575,916     --           :doc:`release_1_1`
101  2026-12-25  9af7b10 [61]  rake_finger  sign   0.030   0.00     0.112   --        0       445,687     --           :doc:`release_1_1`
102  2026-12-25  9af7b10 [61]  rake_top     sign   0.124   0.00     0.018   --        0       575,916     --           :doc:`release_1_1`
103  2026-12-25  9af7b10 [62]  rake_finger  sign   0.031   0.00     0.112   --        0       445,682     --           :doc:`release_1_1`
104  2026-12-25  9af7b10 [62]  rake_top     sign   0.131   0.00     0.021   --        0       575,916     --           :doc:`release_1_1`
105  2026-12-25  9af7b10 [63]  rake_finger  sign   0.030   0.00     0.112   --        0       445,687     --           :doc:`release_1_1`
106  2026-12-25  9af7b10 [63]  rake_top     sign   0.124   0.00     0.018   --        0       575,916     --           :doc:`release_1_1`
107  2026-12-24  9af7b10 [64]  rake_finger  grt    -0.246  -2.74    0.080   0         --      389,670     56.0%        :doc:`release_1_1`
108  2026-12-25  9af7b10 [65]  rake_finger  sign   0.030   0.00     0.112   --        0       445,687     --           :doc:`release_1_1`
109  2026-12-25  9af7b10 [66]  rake_finger  grt    -0.080  -0.36    0.062   0         --      387,743     55.8%        :doc:`release_1_1`
110  2026-12-25  a9f3fb0 [67]  rake_finger  grt    -3.000  -59.77   -0.180  fail      --      --          --           :doc:`release_1_1_levels`
111  2026-12-25  a9f3fb0 [68]  rake_finger  grt    -0.083  -0.08    0.081   0         --      --          --           :doc:`release_1_1_levels`
112  2026-12-25  a9f3fb0 [69]  rake_top     grt    -0.290  -1.71    0.053   0         --      --          --           :doc:`release_1_1_levels`
113  2026-12-25  a9f3fb0 [69]  rake_top     grt    -0.194  -0.75    0.051   0         --      --          --           :doc:`release_1_1_levels`
114  2026-12-25  a9f3fb0 [69]  rake_top     grt    0.181   0.00     0.051   0         --      --          --           :doc:`release_1_1_levels`
115  2026-12-25  11c3fec [70]  rake_finger  eco    0.062   0.00     0.078   0         0       427,170     54.6%        :doc:`release_1_1_levels`
116  2026-12-25  11c3fec [71]  rake_finger  sign   0.062   0.00     0.052   --        0       427,170     --           :doc:`release_1_1_levels`
117  2026-12-25  11c3fec [72]  rake_top     eco    0.083   0.00     0.051   0         0       --          --           :doc:`release_1_1_levels`
118  2026-12-25  11c3fec [71]  rake_finger  sign   0.023   0.00     0.061   --        0       427,170     --           :doc:`release_1_1_levels`
119  2026-12-25  11c3fec [73]  rake_top     sign   0.083   0.00     -0.095  --        0       547,450     --           :doc:`release_1_1_levels`
120  2026-12-25  9565963 [74]  rake_top     eco    0.008   0.00     0.042   0         --      --          --           :doc:`release_1_1_levels`
121  2026-12-25  9565963 [75]  rake_finger  grt    -1.293  -13.96   0.079   0         --      --          --           :doc:`release_1_1_levels`
122  2026-12-25  8ffbeaa [76]  rake_finger  cts    -0.067  --       0.080   --        --      --          --           :doc:`release_1_1_levels`
123  2026-12-25  9e9c0b0 [77]  rake_top     sign   0.008   0.00     0.043   --        --      --          --           :doc:`release_1_1_levels`
124  2026-12-25  --      [78]  rake_top     cts    0.105   0.00     0.051   --        --      --          --           :doc:`release_1_1_levels`
125  2026-12-25  a7c93eb [79]  both         rel    --      --       --      --        --      --          --           :doc:`release_1_1_levels`
126  2026-12-25  --      [80]  rake_finger  cts    -0.067  -0.07    0.080   --        --      --          --           :doc:`release_1_1_levels`
127  2026-12-25  4b5874d [81]  rake_finger  sign   -0.590  --       0.076   --        0       429,006     --           :doc:`release_1_1_levels`
127  2026-12-25  4b5874d [81]  rake_top     sign   0.287   --       0.048   --        0       552,488     --           :doc:`release_1_1_levels`
128  2026-12-25  --      [82]  rake_finger  eco    -0.141  -0.25    0.077   --        --      --          --           :doc:`release_1_1_levels`
129  2026-12-25  --      [82]  rake_finger  eco    -2.369  -23.39   0.083   --        --      --          --           :doc:`release_1_1_levels`
130  2026-12-25  --      [82]  rake_finger  eco    -0.508  -1.67    0.078   --        --      --          --           :doc:`release_1_1_levels`
131  2026-12-25  --      [82]  rake_finger  eco    0.095   0.00     0.085   --        --      --          --           :doc:`release_1_1_levels`
132  2026-12-25  --      [83]  rake_top     cts    0.105   0.00     0.051   --        --      --          --           :doc:`release_1_1_levels`
133  2026-12-25  7efa972 [84]  rake_finger  sign   0.095   0.00     0.085   --        0       428,910     --           :doc:`release_1_1_levels`
133  2026-12-25  7efa972 [84]  rake_top     grt    --      --       --      10        --      --          --           :doc:`release_1_1_levels`
134  2026-12-25  --      [85]  rake_top     grt    --      --       --      3         --      --          --           :doc:`release_1_1_levels`
135  2026-12-25  --      [85]  rake_top     grt    -0.704  -1.38    -1.592  0         --      --          --           :doc:`release_1_1_levels`
136  2026-12-25  --      [86]  rake_top     grt    0.227   0.00     0.032   0         --      --          --           :doc:`release_1_1_levels`
137  2026-12-25  --      [87]  rake_finger  cts    -0.141  -0.15    0.088   --        --      --          --           :doc:`release_1_1_levels`
138  2026-12-25  --      [87]  rake_finger  cts    -0.148  -0.35    0.086   --        --      --          --           :doc:`release_1_1_levels`
139  2026-12-25  d718ef5 [88]  rake_finger  sign   -0.380  -0.38    0.083   --        --      --          --           :doc:`release_1_1_levels`
139  2026-12-25  d718ef5 [88]  rake_top     grt    0.212   0.00     0.050   0         --      --          --           :doc:`release_1_1_levels`
140  2026-12-25  --      [89]  rake_finger  eco    0.042   0.00     0.034   --        0       --          55.0%        :doc:`release_1_1_levels`
141  2026-12-25  --      [90]  rake_top     eco    --      --       --      --        21      --          --           :doc:`release_1_1_levels`
142  2026-12-25  --      [90]  rake_top     grt    0.201   0.00     0.106   0         --      --          --           :doc:`release_1_1_levels`
143  2026-12-25  f552329 [91]  rake_finger  sign   0.042   0.00     0.050   --        0       426,163     55.0%        :doc:`release_1_1_levels`
143  2026-12-25  abf7f55 [91]  rake_top     sign   0.378   0.00     0.075   0         0       562,903     --           :doc:`release_1_1_levels`
144  2026-12-25  --      [92]  rake_finger  pvir   --      --       --      --        0       --          --           :doc:`release_1_1_levels`
145  2026-12-25  --      [92]  rake_finger  pvir   --      --       --      --        0       --          --           :doc:`release_1_1_levels`
146  2026-12-25  --      [92]  rake_finger  pvir   --      --       --      --        0       --          --           :doc:`release_1_1_levels`
147  2026-12-25  --      [92]  rake_finger  pvir   --      --       --      --        0       --          --           :doc:`release_1_1_levels`
148  2026-12-25  413d265 [93]  rake_finger  sign   0.074   0.00     0.049   --        0       --          --           :doc:`release_1_1_levels`
148  2026-12-25  413d265 [93]  rake_top     sign   0.372   0.00     0.075   0         0       --          --           :doc:`release_1_1_levels`
149  2026-12-26  413d265 [94]  rake_finger  sign   0.042   0.00     0.050   --        0       426,163     55.0%        :doc:`release_1_1_levels`
149  2026-12-26  413d265 [94]  rake_top     sign   0.378   0.00     0.075   0         0       562,903     --           :doc:`release_1_1_levels`
150  2026-12-26  b92bfab [95]  rake_finger  sign   0.042   0.00     0.050   --        0       426,163     55.0%        :doc:`release_1_1_levels`
150  2026-12-26  b92bfab [95]  rake_top     sign   0.378   0.00     0.075   0         0       562,903     --           :doc:`release_1_1_levels`
151  2026-12-26  021c1f6 [96]  rake_finger  eco    0.073   0.00     0.049   --        0       426,163     55.0%        :doc:`release_1_2_eco`
151  2026-12-26  8e88062 [96]  rake_top     eco    0.372   0.00     0.075   0         0       562,903     --           :doc:`release_1_2_eco`
152  2026-12-26  8e88062 [97]  rake_finger  eco    0.073   0.00     0.049   --        0       426,163     55.0%        :doc:`release_1_2_eco`
152  2026-12-26  8e88062 [97]  rake_top     eco    0.372   0.00     0.075   0         0       562,903     --           :doc:`release_1_2_eco`
153  2026-12-26  4cf9fa2 [98]  rake_finger  route  -2.037  -15.26   0.015   0         0       --          --           :doc:`release_1_3_layout`
153  2026-12-26  4cf9fa2 [98]  rake_finger  eco    -4.229  -37.00   0.055   --        12      --          --           :doc:`release_1_3_layout`
154  2026-12-26  1357931 [99]  rake_top     eco    0.147   0.00     0.070   --        0       --          --           :doc:`release_1_3_layout`
155  2026-12-26  --     [100]  rake_finger  grt    -2.732  -28.27   0.050   0         --      --          --           :doc:`release_1_3_layout`
156  2026-12-26  --     [100]  rake_finger  grt    --      --       --      1         --      --          --           :doc:`release_1_3_layout`
157  2026-12-26  --     [100]  rake_finger  place  --      --       --      --        --      --          --           :doc:`release_1_3_layout`
158  2026-12-26  --     [101]  rake_finger  grt    -1.737  -21.58   0.080   0         --      --          --           :doc:`release_1_3_layout`
159  2026-12-27  --     [102]  rake_finger  grt    -1.193  -34.46   0.048   0         --      --          --           :doc:`release_1_3_layout`
160  2026-12-27  --     [102]  rake_finger  grt    -0.955  -20.46   0.047   0         --      --          --           :doc:`release_1_3_layout`
161  2026-12-27  --     [103]  rake_finger  grt    -0.418  -5.41    0.022   0         --      --          --           :doc:`release_1_3_layout`
162  2026-12-27  --     [104]  rake_finger  route  -0.487  -5.66    0.040   0         11      --          --           :doc:`release_1_3_layout`
163  2026-12-27  --     [105]  rake_top     grt    0.205   0.00     0.117   0         --      --          --           :doc:`release_1_3_layout`
===  ==========  ============  ===========  =====  ======  =======  ======  ========  ======  ==========  ===========  ======================================

[1] The RTL of 699ff36 with the flow as it stood before c06d9c0. Hold,
overflow, area and utilization were not recorded for this run.

[2] The clock file of 87891b5 without the trim of the SRAM branch.

[3] The RTL of af27276 with the flow of ebe6483. Run 13 is a global route
with five iterations and congestion allowed. Run 15 gives the slack after
the tree and the overflow of a global route with three iterations at the
adjustments of the setup file.

[4] With the partition views of run 9. Its global route stopped in pin
access (DRT-0073).

[5] With the RTL of af27276, Metal2 at 0.4 for routing and one round of
antenna diodes. Slack after repair on global-route parasitics.

[6] The router's own count after 37 iterations (18 min 52 s at 8 threads).
The antenna rounds, fill and sign-off had not finished when this table was
written, so no extracted slack or KLayout DRC count exists yet.

[7] The RTL of 2263e5f with the flow of be9324e in the making: run 19
projects the bands only, run 20 adds the gateways, run 21 the adjustments of
0.3, 0.25, 0.1 and 0.1, run 22 the second placement and band heights of 330,
210 and 90 um. Each is a global route of the placed database with congestion
allowed, timed before any repair on global-route parasitics. Run 23 stopped
in legalization after the tree (DPL-0036).

[8] The overflow of the global-route stage, which stopped on it.

[9] The flow of 702e311 without the removal of rebuffer chains.

[10] Slack and hold estimated on global-route parasitics after the route;
DRC is the router's own count after 24 iterations and three antenna rounds.
Runs 29 and 30 give extracted slack, and DRC from the kit's KLayout deck.

[11] Built against the partition's views of run 26 (its global-route
database); slack estimated on global-route parasitics.

[12] Hold is the smallest of the first paths in the sign-off hold reports
(``shift`` at fast); the hold check passed at every corner. DRC had not
finished when this table was written (see the record).

[13] The top rebuilt from its floorplan against the partition's views of its
final database (run 27), in a folder of its own (``make gds-rake_top
BUILD=build/toprb`` with the partition's results copied in). Slack estimated
on global-route parasitics; DRC is the router's count.

[14] ``signoff run signoff/rake_top.toml -D build=build/toprb`` with every
check but ``drc``, ``bench``, ``coverage`` and ``mutants``, which do not
depend on the layout or were not finished in time.

[15] ``signoff run signoff/rake_top.toml -D build=build/toprb --record -j 6``
on run 31's top, every check, in 2 hours 31 minutes (DRC alone 151
minutes; the deck's extra rules, run one part a thread, took most of it).
DRC counts the KLayout deck's markers: 12,288 ``metal1_pin_Offgrid`` inside
the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV`` nested in each partition, 41
M2.b and 3 M4.b at the partitions' south pins (see the record).

[16] ECO trials of the uncommitted ECO stage in scratch folders
(``build/ecop``, ``build/ecop3``) from run 27's routed partition; slack and
hold from the stage's own extraction after its route, which equals
sign-off's on run 29's database. The stage as committed is the one of run 36.

[17] The ECO stage on run 31's top (``build/ecot``), with the partition's
0.75 ns slew bound, stopped in detailed route at 762 markers after nine
iterations; slack and hold are the stage's estimate after repair, not
extracted after a route. Since then the top keeps the kit's slew limits.

[18] ``make -j3 THREADS=8 views`` from run 27's routed partition: the ECO
stage, fill, GDS and the three timing views. The stage gave run 36's figures
exactly (run 36 had stopped before saving its database, since its script was
edited while it ran). DRC is the router's count after the stage's route.

[19] ``signoff run signoff/rake_finger.toml --record -j 8`` on run 38:
SIGNOFF OPEN. Hold is the typical corner's (-0.007 ns at fast); DRC is the
KLayout deck's (7 M2.b).

[20] ``make THREADS=8 gds-rake_top`` against run 38's views: floorplan to
detailed route in 40 minutes, global route without overflow, detailed route
without a marker. Slack and hold are the ECO stage's extraction of that
route (its report ``eco_before``). The stage then stopped in its detailed
route with DRT-0352 (input route guides are congested), so the top has no
GDS from this run (see the record); the top's stage now routes its changes
incrementally.

[21] Trials on the frozen netlist of runs 27 to 39 in a scratch folder
(``build/trial``), the flow's stages run one by one with the uncommitted
changes of the record; slack and hold at global route (hold at fast), run
43 before repair. Runs 41 and 46 stopped (no convergence, EST-0104).

[22] ``make THREADS=8 views`` from the changed RTL: global route stopped
with 167 overflow (GRT-0116) where the held Walsh read registers' outputs
converged on the correlator.

[23] The same with a buffer held beside each Walsh read-data pin in place
of the register; slack after the second repair round and the diodes, hold
at fast.

[24] The top from the floorplan to global route with the flow of a3227d3,
against the partition's views of run 38 (the rebuilt partition's views did
not exist yet), stage by stage at 4 threads in a scratch folder
(``build/toph2``); hold at fast.

[25] Run 49's partition through ``make THREADS=8 views`` (ECO stage without
antenna rounds, fill, GDS, views). Slack and hold from the stage's own
extraction after its route (hold at fast); DRC is the router's count. Its
extraction before the stage read -0.468 ns and hold -0.094 ns at slow.

[26] ``make THREADS=8`` from the floorplan to the ECO stage with the wire
values fitted for resistance and scaled per corner. Global route -0.009 ns
(overflow 0); extracted after route +0.049 ns, hold -0.065 ns at slow;
the row gives the ECO stage's own extraction (hold at fast). Two antenna
nets left.

[27] The top from the floorplan to global route against run 51's views, at
4 threads in a scratch folder (``build/toph3``). With Metal3 at 70% of its
capacity one Metal5 cell stayed one track over (GRT-0116); the row is the
rerun of the stage with 75%.

[28] ``signoff run signoff/rake_finger.toml --record`` on run 52: every
check passes but the antenna check (two nets, ratios 227 and 392), and the
pending rows for slack, electrical, routing and DRC, which no longer fail.
The row gives sign-off's setup slack at slow and hold at fast (both modes).

[29] Run 52's ECO stage again with antenna rounds inside an incremental
global route (``make THREADS=8 views``): no antenna net, no router marker.

[30] ``signoff run signoff/rake_finger.toml --record -j 6`` on run 55:
SIGNOFF PASS, every check (29 passed; frozen, rebuilt, levels, faults and
record not applicable). Hold at fast in both modes.

[31] ``make THREADS=8 gds-rake_top`` against run 55's views. Global route
+0.540 ns, hold +0.051 ns at fast, no overflow. Its ECO stage first stopped
in the legalisation check (DPL-0033, padding of 26 cells beside locked
ones); the row is the stage run again with the check's padding left out
(f1814c4's ``flow/lib/eco.tcl``), from its own extraction. Flat timing on
it: hold -0.134 ns at fast on 151 paths into the partitions.

[32] ``signoff run signoff/rake_top.toml --only`` all but DRC and the
benches on run 57, stopped after its rtl check together with a full run started
beside it, once flat timing had shown the hold misses; what it reported
is in :doc:`rake_finger_closure`.

[33] Run 57's ECO stage again, paths captured by a partition repaired with
0.25 ns hold uncertainty. Hold in the row includes that uncertainty. Flat
timing: +0.027 ns across the partition boundary, -0.061 ns at fast on 58
endpoints inside a level.

[34] ``signoff run signoff/rake_top.toml --record -j 10`` on run 59: SIGNOFF
FAIL on the gate-level runs from seed 1 (the bench's reset, fixed in
b95b353) and the static drop on VDD (1.046%), the clock check open on one
pin; 27 checks passed, DRC and LVS among them. Cell area is sign-off's. Its --record wrote the top's figures into runs/signoff.csv beside run 56's for the partition, though the top did not pass.


[35] ``make THREADS=8 gds-rake_finger`` from an empty build folder on a
new machine, with the partition's flow as of 7d9fc57 (unchanged since
b13e1dc). Every stage gave run 55's figures: global route -0.009 ns,
ECO +0.051 ns, hold +0.082 ns at fast.

[36] ``signoff run signoff/rake_finger.toml --record -j 6`` on run 61:
SIGNOFF PASS, the same figures as run 56 (``runs/signoff_run62_rake_finger.txt``).

[37] ``make THREADS=8 gds-rake_top`` against run 61's views, with the top's
grid of 868079d (the partitions' grid built after the core's, and the taps
run out to the die edge). Global route +0.536 ns; the ECO stage's hold
repair took the paths into the partitions from -0.236 to +0.051 ns at fast.

[38] ``make power-eco-rake_finger`` on run 61: 23 straps, 97 rail stacks and
524 vias, 16 clock buffers moved, no router marker before or after.

[39] ``signoff run signoff/rake_finger_pv.toml --record -j 6`` on run 64:
SIGNOFF PASS, the frozen check included.

[40] ``signoff run signoff/rake_top.toml --record -j 8`` on run 63: static
drop 6.38 mV (0.53%) on VDD, where run 60 read 12.5 mV; SIGNOFF FAIL only
because the drop's pending row still stood, and the clock check open on
one pin, 217 ps against 150 ps (``runs/signoff_run66_rake_top.txt``).

[41] Run 63's ECO stage again, the far clock pin moved to a leaf (flow of
1642609). ``signoff run --only clocks`` on it passes.

[42] The release run, ``make -j3 THREADS=8 SIGNOFF_JOBS=8 signoff`` in a
clean clone of 1642609 with the session's build folder: the top's
power-virus ECO (68 TopMetal2 straps, 5,604 vias), then runs 69 to 72 and
the own checks, in 1 h 08 min.

[43] Its sign-off runs of the partition, the top and the partition's ECO
configuration: SIGNOFF PASS each.

[44] Its sign-off run of the top's ECO configuration: SIGNOFF FAIL on DRC,
two M2.b and one M4.b at the partitions' south pins, where the partition's
new edge stacks met the top's wires (DRC column: markers).

[45] ``signoff run --release`` on the release's databases. The partition
fails on the control mutants (13 of 20 by the top's bench against 14), the
top only on its levels check, which reads the partition's release verdict.

[46] ``make power-eco-rake_finger`` without the edge stacks: 23 straps, 91
rail stacks, 494 vias.

[47] ``signoff run --record`` on the partition's and the top's ECO
configurations with run 75's partition.

[48] ``signoff run --release`` again, with the bench of 22aab2a (the run
adapt added) on the same databases.

[49] The top built again at 8 threads from a worktree of 14847d2, against
run 61's partition views, to see whether the top repeats. Its global
placement put 390 FIFO cells elsewhere than run 63 did, and every later
figure moved (ECO-stage estimates; runs 63 and 67 read +0.575 ns and 0.055
ns).

[50] The partition with its spare cells (224 and 32 tie cells), from the
floorplan on. Global route -0.392 ns, and the ECO's incremental route
doubled the capacitance of the nets that its repair had changed on
despreader.half_delay's seven-buffer chain, so the stage ended at -1.002 ns.

[51] Run 81 with the trial repair's buffer chains rebuilt as trees in the
placement stage (145 chains, 1,173 buffers into 1,244). Global route
-0.270 ns; the ECO's repair reached +0.109 ns on its estimate, and after
its incremental route -0.882 ns, on a codes-to-despreader path whose
repaired nand2 net came out at 0.16 pF. Not closed; no sign-off run.

[52] Run 82's partition from its routed database on, with the ECO stage of
d97d79c: the kit's slew limits and the whole-block route at the tracks'
own capacity. The trials that led to it are in the record.

[53] ``make -j2 THREADS=8 SIGNOFF_JOBS=8 release`` in the working
checkout's build folder, on run 83's partition. Hold of the top's ECO
stage is the flow's own at fast, on the ``sb_data`` outputs whose budget
counts from a register clock pin; sign-off, on its own port budgets,
reads +0.021 ns (run 86).

[54] The top built a second time from synthesis, in a folder of its own,
against the same partition views: every database byte-identical to run
85's.

[55] SIGNOFF FAIL on the antenna check alone: one net left by the
partition's power-virus ECO at a Metal4 ratio of 203.23 against 200.

[56] The partition's power-virus ECO of 500b6b5 (antenna rounds) on run
83's final database, run by hand outside the build folder and copied in;
``signoff run --record`` by hand. Run 94 is the top's power-virus
sign-off again on it, its GDS streamed again with the partition's.

[57] SIGNOFF FAIL on levels alone (run 89's verdict); DRC passed. Its
figures were overwritten by run 94's.

[58] ``signoff run --release`` within the ``make release`` of note [53]; run 95
caught 14 of 20 control mutants, mutant 90 proved equivalent.

[59] ``signoff run --release`` of the partition's power-virus
configuration on run 90's databases, within the same ``make release``:
SIGNOFF FAIL on the control mutants alone (13 of 20, mutant 90 undecided
while run 91 shared the machine).

[60] The release run of release 1.1: ``make -j3 THREADS=8 SIGNOFF_JOBS=8
release`` in a clean clone of 9af7b10 with an empty build folder and an
empty environment but for the tools' paths, from 22:48 UTC on 2026-12-24
to 03:09 on 2026-12-25 (4 h 20 min). Every stage of both levels was built
from committed files, byte-identical to runs 83, 85, 90 and 92. The row
gives the top's power-virus ECO (flow's own timing; its fast hold is on
the ``sb_data`` ports' reference-pin budget, as in run 92).

[61] Its four ``signoff run --record`` runs: SIGNOFF PASS each. The lock
check is not applicable there (no lock folder beside the clone).

[62] Its ``signoff run --release`` on the partition and the top: SIGNOFF
PASS, mutant 90 proved equivalent (12.2 s).

[63] Its ``signoff run --release`` on the two power-virus configurations:
the partition's fails on the control mutants alone (13 of 20, mutant 90
left undecided), and the top's on its levels check alone, which reads
that verdict.

[64] A trial outside the release run, at 4 threads: the partition of
9af7b10 up to global route with the fanout trees' leaves as
``sg13g2_buf_2``. Utilization is that of its placement, cell area that of
placement too.

[65] ``signoff run --release`` of the partition's power-virus
configuration by hand on run 98's databases, nothing else running:
SIGNOFF FAIL on the control mutants alone, as in run 105.

[66] As note [64], with the trees' leaves as ``sg13g2_buf_1``.

[67] The partition with the shared ties and the first output loads, which
also timed global placement with them: global route stopped on congestion
after its first repair (``GRT-0232``); the figures are those before that
repair. Runs 110 to 114 ran on the working tree before a9f3fb0.

[68] As run 110, with global placement timing the outputs at 10 fF; stopped
at detailed route when the loads were replaced.

[69] Scratch trials of the top's flow (``b3top``) at 4 threads on run 98's
partition views: 112 with the budgets in the flow, 113 with the boundary
registers balanced as well, 114 with ``bf_`` at 70% too.

[70] The partition rebuilt with the measured loads and the ``bf_`` budget;
its ECO stage's last round ends the row (the first round: -0.065 ns).

[71] ``signoff run --record`` on run 115's final database (116) and after
its power-virus ECO (118): SIGNOFF PASS.

[72] The top against run 115's views, with the budgets and the boundary
balance in its flow, before its delay cells were changed.

[73] Sign-off of run 117: SIGNOFF FAIL on hold at fast (-0.095 ns into
``u_finger0``, 69 endpoints) and on clock-pin slew (229.8 ps at
``band[3].u_band.dec_err_re_in[8]``, 2 pins), both modes.

[74] The top again with the band's delay of ``buf_16`` cells and the
partitions' hold budgets in its flow, against run 115's views; its
``scan_in`` share changed from 60% to 70% between its global route and its
ECO stage.

[75] The partition with ``scan_in`` at 70%, in a folder of its own, at
8 threads; stopped after global route.

[76] The partition with the committed flow in the working checkout's build
folder, from global placement on; stopped in global route when the session
ended.

[77] ``signoff run --only slack,clocks,power,ir`` on run 120's databases:
SIGNOFF FAIL on clock-pin slew alone (221.4 ps at ``scan_lockup_30``, 3
pins).

[78] The top's clock step alone, with the trunk and leaf repairs, on run
120's placement at 6 threads, from the working tree before the commit that
holds it.

[79] ``make release`` from a clean clone, stopped in the partition's route
when the budget check's findings on run 120 changed the constraints.

[80] The partition's clock step alone with its outputs held 0.3 ns after
the mean arrival, on run 122's placement at 6 threads, from the working
tree before the commit that holds it.

[81] Sign-off within release run 127 (``make release`` from a clean clone
of 4b5874d); setup and hold as sign-off read them. The partition's row is
its closed database; its power-virus configuration failed on the same
slack.

[82] ECO trials on run 127's partition databases at 8 threads, from the
working tree before the commit that holds the change: 128 to 130 from its
first round, 131 from its route (both rounds; hold and setup of the last,
which sign-off's slack check confirmed).

[83] The top's clock step alone with a ``buf_8`` for each register on a
trunk net, on run 120's placement at 4 threads.

[84] The working build seeded with run 127's partition up to its route and
run 131's ECO rounds; the partition's sign-off failed on one antenna net,
and the top's global route stopped on congestion.

[85] Global route of the top alone on run 133's clock-tree database at 7
threads, from the working tree: 134 with Metal3 at 80% of its tracks, 135
with sixty rip-up iterations.

[86] The top from its floorplan to global route with the trunks' blockage
and Metal3 at 80%, in a scratch build seeded with run 133's partition and
its views, at 8 threads, from the working tree of d718ef5.

[87] The partition from global placement to its clock tree in a scratch
build seeded with run 133's synthesis and floorplan, at 4 threads, from
the working tree: 137 with the gateways' diodes released with the
gateways, 138 with them held as in d718ef5.

[88] Release run 139 (``make release`` from a clean clone of d718ef5),
stopped by hand once the partition's sign-off had failed antenna and setup;
setup and hold as sign-off read them, before its DRC check ended.

[89] The partition from global placement to its last ECO round with
``buf_8`` receiving gateways, in a scratch build seeded with run 133's
synthesis, at 6 threads, from the working tree of 99ddf68 (comments
differ); utilization at placement, DRC the route's markers.

[90] The top on run 136's databases in scratch builds at 4 and 6 threads,
from the working tree: 141 the ECO with incremental antenna rounds (stopped;
DRC the markers after its first detailed route), 142 global route with 0.12
ns of hold margin, as in f552329.

[91] The working build: the partition seeded with run 140 to its last ECO
round and built on by ``make`` at f552329, the top built at abf7f55 (its
clock step changed); setup and hold as sign-off read them, utilization by
``make utilization``. Both partition configurations and ``rake_top`` are
SIGNOFF PASS.

[92] The partition's power-virus ECO on run 143's closed database in the
working build, from the working tree at 8 threads, judged on the hot spots
alone; DRC the router's markers after the ECO, slack not read.

[93] The working build at 413d265: both levels' power-virus ECOs run again
(the partition's at 6 threads, the top's at 8) on run 143's closed
databases, then ``signoff run --record`` on ``rake_finger_pv`` and
``rake_top_pv``; setup and hold as sign-off read them after the ECO.

[94] Release run 149 (``make release`` from a clean clone of 413d265): all
eight sign-off verdicts SIGNOFF PASS, every own check passing, the top's
hand-off timing views failed (mended in b92bfab); setup and hold of the
``--record`` runs, utilization by ``make utilization``.

[95] Release run 150 (``make release`` from a clean clone of b92bfab),
release 1.1: all eight sign-off verdicts SIGNOFF PASS, every own check
and the hand-off views passing; setup and hold of the ``--record`` runs.

[96] The metal-only ECO of release 1.2 in the working build on run 148's
databases (release 1.1's): the partition built by make at 021c1f6, the top
at 8e88062 (release 1.1's top built again from its DEF around the patched
partition's abstract), then ``signoff run --record`` on
``rake_finger_eco`` and ``rake_top_eco``; setup and hold as sign-off read
them.

[97] Release run 152 (``make release`` from a clean clone of 8e88062),
release 1.2: all twelve sign-off verdicts SIGNOFF PASS, every own check
and both sets of hand-off views passing; setup and hold of the ECO's
``--record`` runs.

[98] Release 1.3's partition, built by make from an empty working build
(the layout's inputs are those of 4cf9fa2 at every later commit of that
day); setup and hold on the flow's own extraction of the detailed route,
before the ECO rounds, and after the first ECO round, whose timing guard
failed. The global route read -2.199 ns after its repair.

[99] A trial of release 1.3's top in a build folder of its own, on
partition views written from run 153's detailed route; setup and hold on
the top's extraction after its ECO round. Not a sign-off database.

[100] Placement trials of release 1.3's partition on run 153's inputs,
each with one flow change that was taken out again (the record gives
them); judged at global route. Run 156's global route stopped on its
overflow before any repair, and run 157's legaliser failed after global
placement.

[101] A placement trial of release 1.3's partition on run 153's inputs,
with band M's east end padded after global placement, the change that the
flow keeps (committed with this row); judged at global route.

[102] Placement trials of release 1.3's partition from its synthesis, on
the flow of a17918f with band M 20 um lower and band N 20 um taller, the
despreader banded in band N, and (run 160) the despreader's clock group
0.40 ns late; judged at global route. Their changes are in the flow of
run 161, run 160's delay at 0.80 ns.

[103] The partition of release 1.3 on the flow committed with this row
(band heights S 325, M 195, N 110 um, the despreader in band N, its clock
group 0.80 ns late), from its synthesis; at global route. The working
build's partition continues from this database.

[104] Release 1.3's partition in the working build, continuing run 161:
detailed route (flow of 7ff30b1), setup and hold on the flow's own
extraction of it (``eco_before``, the ECO stage of 7d44d23); DRC is the
router's count after its antenna round.

[105] A trial of release 1.3's top in a build folder of its own, on
partition views written from run 162's detailed route
(``VIEW_STAGE=route``); global route. Not a sign-off database.

The top's runs use the partition's views written from the partition's run
just before them (run 3 for run 4, run 6 for run 7). Runs 2, 3, 4, 6 and 7
were repeated from clean worktrees of their commits (runs 6 and 7 of d74ad07,
which changes only where the build folder lies) and gave the same figures.
Run 9 ran three times at 8 threads, from the floorplan on, with the same
figures each time.
