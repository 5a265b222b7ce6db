Capture arrival spread
======================

.. Written by scripts/arrival_table.py (make arrival-table). Edit the script, not this file.

Each partition registers the 42 lanes of its PHY word in capture flops along its south edge,
each bit behind the same matched delay. The PHY trains the phase of every lane at its own
boundary and assumes that the block adds no offset from lane to lane, so the data-to-clock
arrival at the capture flops must agree across the 42 lanes of a copy to within the
specification's 40 ps, at SS and at FF.

For every bit we take the data arrival at the D pin of its capture flop minus the rck arrival
at that flop's clock pin, both counted from the rck edge at the block pin. The late figures
come from the setup analysis, with the PHY's latest clock-to-output of 380 ps and the late
derate, and the early figures from the hold analysis, with 60 ps and the early derate. A lane's
offset is the mean of its eight bits minus the mean of all 336 lane bits of the copy. The
spread of a copy is its latest bit minus its earliest bit over the 42 lanes. The valid bit is
listed under each copy for reference and is not part of the spread.

The figures come from the routed databases of run 18 (build/topflow/6_final.odb and build/pcflow/6_final.odb),
timed flat with extracted parasitics and the scripts and constraints of commit 1dd24ee-dirty,
in one sta session for each corner.

Summary
-------

Times are in ps.

======  =====  =========  ===========  ==========  ============  =====  ======
corner  copy   late mean  late spread  early mean  early spread  limit  result
======  =====  =========  ===========  ==========  ============  =====  ======
SS      u_pc0      483.1         13.0        88.5          13.0     40    pass
SS      u_pc1      483.3         13.4        88.6          13.3     40    pass
SS      u_pc2      483.1         13.7        88.4          13.5     40    pass
SS      u_pc3      483.2         13.4        88.6          13.3     40    pass
FF      u_pc0      408.5         11.0        65.8           9.1     40    pass
FF      u_pc1      408.6         11.1        65.9           9.4     40    pass
FF      u_pc2      408.5         11.3        65.8           9.5     40    pass
FF      u_pc3      408.6         11.2        65.8           9.4     40    pass
======  =====  =========  ===========  ==========  ============  =====  ======

Result: PASS.

Lanes
-----

Times are in ps. Sessions:

* SS: capture arrivals in ps: rdp_block, corner SS, mode func, build/handoff/work/rdp_top with build/handoff/work/rdp_pc under each copy
* FF: capture arrivals in ps: rdp_block, corner FF, mode func, build/handoff/work/rdp_top with build/handoff/work/rdp_pc under each copy

u_pc0 at SS
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        479.1     484.2         -1.5       84.0       90.2          -1.1
1      DQ1        480.9     485.9         -0.5       85.9       92.2          -0.3
2      DQ2        478.2     485.9         -0.9       83.0       91.7          -0.8
3      DQ3        481.2     486.5          0.1       86.1       92.6           0.3
4      DQ4        478.4     485.5         -1.3       83.2       91.1          -1.4
5      DQ5        481.9     486.9          0.8       86.8       92.8           0.6
6      DQ6        478.5     483.6         -2.2       83.2       89.6          -2.3
7      DQ7        478.8     486.8         -0.3       84.3       92.3          -0.3
8      DQ8        479.1     484.8         -1.5       83.6       90.4          -1.6
9      DQ9        480.0     486.8         -0.4       85.0       92.7          -0.4
10     DQ10       479.8     485.4         -0.7       84.2       90.5          -1.1
11     DQ11       479.5     484.7         -0.9       84.5       90.6          -0.8
12     DQ12       477.6     485.5         -1.9       83.0       91.3          -1.9
13     DQ13       480.8     485.8         -0.2       85.5       91.7          -0.2
14     DQ14       478.4     483.4         -3.0       83.0       89.2          -2.7
15     DQ15       480.4     487.9          0.8       85.8       93.3           0.7
16     DQ16       478.2     483.6         -2.5       82.9       89.9          -2.2
17     DQ17       480.0     486.5         -0.2       85.2       92.3          -0.2
18     DQ18       478.2     483.9         -1.8       83.0       90.0          -1.6
19     DQ19       480.5     485.5         -0.6       85.7       91.3          -0.4
20     DQ20       478.9     483.3         -1.0       83.7       89.2          -0.6
21     DQ21       484.6     487.6          2.9       90.5       93.6           3.5
22     DQ22       481.4     485.8         -0.3       86.3       91.7          -0.4
23     DQ23       481.3     487.5          0.4       86.4       93.2           0.6
24     DQ24       481.4     489.0          0.9       86.0       94.2           0.5
25     DQ25       481.0     488.9          0.8       86.3       94.7           0.9
26     DQ26       478.9     485.6         -0.3       84.5       91.1          -0.4
27     DQ27       479.5     487.6          1.6       84.9       93.6           1.6
28     DQ28       477.4     486.7         -1.8       83.0       91.7          -1.6
29     DQ29       483.5     488.0          2.3       88.6       94.0           2.3
30     DQ30       478.2     487.7         -1.2       83.6       92.9          -1.0
31     DQ31       484.0     490.4          3.4       88.9       95.7           3.1
32     DBI0       479.1     488.0         -0.9       84.3       93.5          -0.7
33     DBI1       484.4     489.0          3.3       88.9       94.7           3.0
34     DBI2       479.8     483.7         -1.3       85.1       89.8          -1.2
35     DBI3       483.5     489.3          2.9       88.0       94.5           2.5
36     ECC0       480.2     485.9         -0.6       84.9       92.1          -0.4
37     ECC1       482.8     488.9          1.8       87.3       94.9           1.8
38     ECC2       480.2     484.6         -0.7       85.0       90.2          -0.6
39     ECC3       481.8     486.2          1.1       86.8       92.1           1.2
40     parity     477.7     485.2          0.5       82.7       91.1           0.4
41     spare      486.7     488.4          4.5       91.1       92.8           3.5
valid             483.3     483.3          0.2       88.9       88.9           0.4
=====  ======  ========  ========  ===========  =========  =========  ============

u_pc1 at SS
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        479.1     484.3         -1.5       84.0       90.3          -1.1
1      DQ1        481.0     486.2         -0.5       86.0       92.5          -0.3
2      DQ2        478.3     486.4         -0.8       83.1       92.3          -0.7
3      DQ3        481.4     486.6          0.1       86.2       92.7           0.2
4      DQ4        478.5     485.7         -1.2       83.3       91.2          -1.3
5      DQ5        482.0     487.4          0.9       86.9       93.2           0.6
6      DQ6        478.5     483.6         -2.2       83.1       89.6          -2.3
7      DQ7        478.9     487.0         -0.4       84.3       92.3          -0.4
8      DQ8        479.4     484.9         -1.5       83.9       90.5          -1.6
9      DQ9        480.1     486.9         -0.4       85.2       92.8          -0.4
10     DQ10       480.2     485.7         -0.7       84.5       90.9          -1.1
11     DQ11       479.8     484.7         -0.9       84.7       90.6          -0.9
12     DQ12       477.9     485.7         -1.9       83.3       91.4          -1.8
13     DQ13       480.8     485.4         -0.4       85.4       91.2          -0.3
14     DQ14       478.7     483.9         -2.9       83.5       89.7          -2.6
15     DQ15       480.2     487.8          0.8       85.6       93.2           0.7
16     DQ16       478.1     483.6         -2.6       82.8       89.9          -2.3
17     DQ17       480.1     487.0         -0.1       85.4       92.8          -0.1
18     DQ18       478.3     483.9         -2.0       83.1       90.0          -1.8
19     DQ19       480.7     485.9         -0.5       85.8       91.6          -0.3
20     DQ20       479.2     483.2         -1.0       84.1       89.1          -0.7
21     DQ21       484.7     487.3          2.9       90.6       93.2           3.4
22     DQ22       481.4     485.8         -0.3       86.2       91.7          -0.4
23     DQ23       481.3     487.8          0.4       86.4       93.6           0.6
24     DQ24       481.5     489.3          0.9       86.1       94.5           0.5
25     DQ25       480.6     488.9          0.7       85.9       94.7           0.8
26     DQ26       478.9     485.6         -0.2       84.6       91.2          -0.4
27     DQ27       479.9     487.5          1.5       85.2       93.5           1.5
28     DQ28       477.3     486.8         -1.9       82.7       91.9          -1.8
29     DQ29       484.0     488.2          2.5       89.2       94.3           2.5
30     DQ30       478.3     487.9         -1.2       83.8       93.0          -1.0
31     DQ31       483.9     490.7          3.4       88.8       96.0           3.1
32     DBI0       479.3     488.1         -0.8       84.5       93.6          -0.7
33     DBI1       484.1     489.2          3.1       88.5       94.8           2.9
34     DBI2       479.9     483.9         -1.3       85.3       90.0          -1.2
35     DBI3       483.6     489.6          2.9       88.1       94.8           2.6
36     ECC0       480.5     485.9         -0.6       85.2       92.2          -0.4
37     ECC1       483.1     488.9          1.9       87.6       94.9           1.8
38     ECC2       480.2     484.7         -0.6       85.1       90.3          -0.6
39     ECC3       481.8     486.5          1.2       86.9       92.4           1.3
40     parity     477.7     485.7          0.6       82.7       91.3           0.4
41     spare      486.7     488.4          4.4       91.1       92.8           3.4
valid             483.5     483.5          0.3       89.1       89.1           0.5
=====  ======  ========  ========  ===========  =========  =========  ============

u_pc2 at SS
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        479.0     484.1         -1.4       84.0       90.0          -1.0
1      DQ1        480.8     485.9         -0.6       85.8       92.1          -0.4
2      DQ2        478.0     485.8         -1.0       82.7       91.7          -0.8
3      DQ3        481.0     486.4          0.2       85.9       92.6           0.3
4      DQ4        478.2     485.3         -1.3       83.0       90.9          -1.4
5      DQ5        481.8     487.2          0.8       86.7       93.0           0.6
6      DQ6        478.2     483.6         -2.2       82.8       89.6          -2.3
7      DQ7        478.5     486.6         -0.5       83.9       92.0          -0.5
8      DQ8        479.2     484.8         -1.5       83.8       90.3          -1.6
9      DQ9        480.1     486.7         -0.3       85.3       92.7          -0.3
10     DQ10       479.9     485.4         -0.7       84.3       90.5          -1.1
11     DQ11       479.4     484.7         -0.9       84.3       90.7          -0.9
12     DQ12       477.6     485.8         -1.9       83.0       91.5          -1.9
13     DQ13       480.5     485.6         -0.3       85.2       91.4          -0.3
14     DQ14       478.2     483.5         -3.0       82.9       89.4          -2.7
15     DQ15       480.1     487.5          0.8       85.5       92.9           0.6
16     DQ16       478.2     483.6         -2.5       82.9       89.9          -2.1
17     DQ17       480.2     486.6         -0.1       85.5       92.4          -0.1
18     DQ18       478.2     483.8         -1.8       83.0       89.9          -1.6
19     DQ19       480.7     485.5         -0.5       85.8       91.2          -0.3
20     DQ20       478.8     483.2         -1.0       83.7       89.2          -0.6
21     DQ21       484.3     487.3          2.9       90.2       93.3           3.4
22     DQ22       481.3     485.4         -0.4       86.2       91.2          -0.5
23     DQ23       481.2     487.8          0.5       86.4       93.6           0.7
24     DQ24       481.2     489.1          0.9       85.8       94.3           0.5
25     DQ25       480.9     488.8          0.8       86.4       94.6           0.8
26     DQ26       478.6     485.6         -0.2       84.3       91.3          -0.3
27     DQ27       479.5     487.4          1.6       84.8       93.4           1.6
28     DQ28       477.0     486.9         -1.7       82.5       92.0          -1.6
29     DQ29       483.5     488.0          2.4       88.5       94.1           2.3
30     DQ30       478.3     487.7         -1.1       83.9       92.9          -1.0
31     DQ31       483.8     490.7          3.5       88.7       96.0           3.1
32     DBI0       479.2     487.9         -0.9       84.4       93.4          -0.8
33     DBI1       483.9     488.9          3.2       88.3       94.6           2.9
34     DBI2       479.7     483.7         -1.3       85.0       89.8          -1.2
35     DBI3       483.3     489.4          2.8       87.8       94.6           2.4
36     ECC0       480.3     486.1         -0.6       85.2       92.4          -0.3
37     ECC1       482.7     488.7          1.8       87.2       94.7           1.8
38     ECC2       480.1     484.5         -0.8       85.0       90.1          -0.8
39     ECC3       481.9     486.2          1.2       87.0       92.1           1.3
40     parity     477.6     485.1          0.6       82.7       91.2           0.4
41     spare      486.4     488.4          4.4       90.8       92.7           3.4
valid             483.6     483.6          0.5       89.2       89.2           0.7
=====  ======  ========  ========  ===========  =========  =========  ============

u_pc3 at SS
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        479.0     484.5         -1.3       83.9       90.5          -0.9
1      DQ1        480.9     486.1         -0.6       85.9       92.4          -0.4
2      DQ2        478.1     485.8         -1.0       82.9       91.7          -0.9
3      DQ3        481.3     487.3          0.3       86.1       93.5           0.5
4      DQ4        478.4     485.4         -1.3       83.1       90.9          -1.4
5      DQ5        482.0     487.2          0.7       86.9       93.0           0.5
6      DQ6        478.5     483.6         -2.1       83.2       89.6          -2.2
7      DQ7        478.8     486.9         -0.4       84.3       92.4          -0.3
8      DQ8        479.2     484.8         -1.4       83.6       90.4          -1.5
9      DQ9        480.0     486.8         -0.4       85.1       92.7          -0.4
10     DQ10       479.7     485.5         -0.8       84.5       90.7          -1.2
11     DQ11       479.6     484.6         -0.8       84.5       90.5          -0.8
12     DQ12       477.8     485.7         -1.9       83.1       91.4          -1.9
13     DQ13       480.6     485.5         -0.5       85.3       91.3          -0.5
14     DQ14       478.4     483.6         -3.0       83.1       89.4          -2.7
15     DQ15       480.1     487.7          0.7       85.4       93.1           0.5
16     DQ16       478.0     483.8         -2.5       82.7       90.2          -2.1
17     DQ17       480.2     486.6         -0.2       85.4       92.4          -0.2
18     DQ18       478.2     483.8         -2.0       82.9       89.9          -1.8
19     DQ19       480.7     485.9         -0.5       85.9       91.6          -0.3
20     DQ20       479.0     483.4         -1.0       83.8       89.3          -0.6
21     DQ21       484.6     487.3          2.9       90.5       93.2           3.4
22     DQ22       481.2     485.7         -0.4       86.1       91.6          -0.4
23     DQ23       481.3     488.0          0.5       86.5       93.8           0.7
24     DQ24       481.4     489.2          0.8       86.0       94.5           0.4
25     DQ25       480.6     488.6          0.6       86.0       94.4           0.6
26     DQ26       479.2     485.8         -0.1       84.9       91.4          -0.2
27     DQ27       479.8     487.5          1.6       85.2       93.5           1.5
28     DQ28       477.2     487.2         -1.9       82.7       92.4          -1.7
29     DQ29       483.5     488.1          2.3       88.5       94.1           2.3
30     DQ30       478.3     487.9         -1.2       83.8       93.0          -1.0
31     DQ31       483.9     490.6          3.6       88.8       95.9           3.3
32     DBI0       479.5     488.2         -0.8       84.7       93.6          -0.6
33     DBI1       483.8     489.2          3.2       88.3       94.9           2.9
34     DBI2       480.0     484.0         -1.2       85.4       89.7          -1.1
35     DBI3       483.4     489.4          2.9       87.8       94.6           2.5
36     ECC0       480.1     485.8         -0.6       84.8       92.1          -0.4
37     ECC1       483.1     488.9          2.0       87.6       94.9           2.0
38     ECC2       480.2     484.6         -0.6       85.1       90.1          -0.6
39     ECC3       481.9     486.2          1.3       87.0       92.1           1.4
40     parity     477.6     485.3          0.6       82.7       91.5           0.4
41     spare      486.4     488.4          4.4       90.8       92.7           3.4
valid             483.3     483.3          0.2       88.9       88.9           0.3
=====  ======  ========  ========  ===========  =========  =========  ============

u_pc0 at FF
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        406.0     409.0         -1.2       63.3       66.3          -0.8
1      DQ1        407.3     410.0         -0.3       64.5       67.3          -0.3
2      DQ2        405.5     410.1         -0.6       63.0       67.2          -0.5
3      DQ3        407.6     410.5          0.2       64.8       67.7           0.1
4      DQ4        405.7     410.3         -0.6       63.1       67.3          -0.6
5      DQ5        408.3     411.2          1.1       65.4       68.1           0.8
6      DQ6        406.0     408.5         -1.2       63.3       65.9          -1.2
7      DQ7        405.5     412.0          0.1       63.1       68.6           0.0
8      DQ8        406.2     409.9         -0.7       63.6       66.9          -0.8
9      DQ9        406.6     411.0          0.1       64.0       68.0          -0.1
10     DQ10       406.7     411.0          0.3       64.0       67.7           0.0
11     DQ11       406.7     409.7         -0.2       64.0       66.8          -0.3
12     DQ12       404.2     410.2         -1.2       62.0       67.2          -1.1
13     DQ13       407.7     410.5          0.2       64.8       67.5           0.0
14     DQ14       404.8     408.4         -2.4       62.5       65.7          -2.1
15     DQ15       406.6     412.3          1.1       64.1       68.9           0.8
16     DQ16       405.4     407.9         -2.1       63.0       65.4          -1.8
17     DQ17       406.6     411.1          0.2       64.0       68.0           0.1
18     DQ18       405.5     408.5         -1.5       62.9       65.8          -1.3
19     DQ19       406.7     410.4         -0.3       64.1       67.3          -0.3
20     DQ20       405.8     408.2         -0.9       63.2       65.6          -0.8
21     DQ21       409.6     411.6          2.1       66.8       68.5           1.9
22     DQ22       407.2     409.5         -0.5       64.7       67.0          -0.3
23     DQ23       407.5     411.5          0.2       64.8       68.5           0.3
24     DQ24       407.5     412.9          0.8       64.8       69.5           0.7
25     DQ25       407.1     412.3          0.7       64.5       69.3           0.6
26     DQ26       403.7     409.8         -0.4       62.0       67.1          -0.3
27     DQ27       406.2     411.8          1.3       63.7       68.7           1.2
28     DQ28       403.1     411.7         -2.0       61.4       68.4          -1.5
29     DQ29       408.2     411.9          1.8       65.8       68.6           1.6
30     DQ30       403.6     412.3         -1.6       61.8       69.0          -1.2
31     DQ31       409.4     414.0          2.8       66.5       70.5           2.4
32     DBI0       404.8     412.1         -1.4       62.7       69.0          -1.0
33     DBI1       410.3     412.5          2.7       67.1       69.3           2.3
34     DBI2       405.4     408.8         -1.5       63.3       66.1          -1.1
35     DBI3       409.7     413.4          2.6       66.6       70.0           2.2
36     ECC0       406.0     409.0         -1.2       63.8       66.7          -0.8
37     ECC1       408.5     412.0          1.3       66.2       69.1           1.2
38     ECC2       405.9     409.2         -1.0       63.6       66.5          -0.7
39     ECC3       407.3     410.5          0.6       64.8       67.6           0.6
40     parity     404.6     409.8         -0.4       62.4       66.8          -0.2
41     spare      410.7     412.1          3.0       67.6       68.8           2.6
valid             409.2     409.2          0.7       66.3       66.3           0.5
=====  ======  ========  ========  ===========  =========  =========  ============

u_pc1 at FF
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        406.0     409.1         -1.2       63.4       66.3          -0.8
1      DQ1        407.4     410.2         -0.3       64.6       67.4          -0.3
2      DQ2        405.6     410.4         -0.6       63.0       67.5          -0.5
3      DQ3        407.7     410.6          0.2       64.9       67.7           0.1
4      DQ4        405.8     410.4         -0.5       63.2       67.4          -0.6
5      DQ5        408.4     411.5          1.1       65.4       68.4           0.8
6      DQ6        406.0     408.6         -1.2       63.3       65.9          -1.2
7      DQ7        405.6     412.3          0.1       63.2       68.8          -0.1
8      DQ8        406.3     410.1         -0.7       63.7       67.1          -0.8
9      DQ9        406.7     411.1          0.1       64.1       68.0          -0.1
10     DQ10       407.0     411.1          0.3       64.3       67.8           0.0
11     DQ11       406.8     409.7         -0.3       64.1       66.8          -0.3
12     DQ12       404.5     410.3         -1.2       62.3       67.3          -1.1
13     DQ13       407.8     410.3          0.1       64.8       67.3           0.0
14     DQ14       405.0     408.6         -2.4       62.7       66.0          -2.1
15     DQ15       406.6     412.3          1.1       64.0       68.9           0.8
16     DQ16       405.4     407.9         -2.1       63.0       65.5          -1.9
17     DQ17       406.7     411.3          0.3       64.1       68.2           0.2
18     DQ18       405.6     408.3         -1.6       63.0       65.8          -1.4
19     DQ19       407.2     410.6         -0.2       64.5       67.5          -0.2
20     DQ20       406.0     408.2         -0.9       63.4       65.6          -0.8
21     DQ21       409.8     411.4          2.1       66.9       68.3           1.9
22     DQ22       407.2     409.6         -0.6       64.7       67.0          -0.4
23     DQ23       407.5     411.7          0.2       64.8       68.7           0.3
24     DQ24       407.6     413.0          0.8       65.0       69.7           0.7
25     DQ25       406.9     412.3          0.6       64.3       69.2           0.6
26     DQ26       403.7     409.9         -0.4       62.0       67.2          -0.3
27     DQ27       406.4     411.9          1.3       63.9       68.7           1.1
28     DQ28       403.0     411.8         -2.1       61.3       68.5          -1.6
29     DQ29       408.5     412.1          1.9       66.0       68.8           1.7
30     DQ30       403.7     412.4         -1.6       61.9       69.1          -1.2
31     DQ31       409.4     414.1          2.8       66.5       70.6           2.4
32     DBI0       404.9     412.1         -1.4       62.8       69.0          -1.0
33     DBI1       410.1     412.6          2.6       67.0       69.4           2.3
34     DBI2       405.5     408.9         -1.5       63.4       66.1          -1.1
35     DBI3       409.7     413.6          2.6       66.7       70.1           2.2
36     ECC0       406.2     409.1         -1.2       64.0       66.7          -0.8
37     ECC1       408.8     412.0          1.4       66.4       69.1           1.2
38     ECC2       406.0     409.2         -1.0       63.7       66.6          -0.7
39     ECC3       407.3     410.5          0.6       64.8       67.7           0.6
40     parity     404.6     410.1         -0.4       62.4       67.0          -0.2
41     spare      410.8     412.2          3.0       67.7       68.9           2.5
valid             409.4     409.4          0.8       66.4       66.4           0.5
=====  ======  ========  ========  ===========  =========  =========  ============

u_pc2 at FF
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        405.9     408.9         -1.1       63.3       66.2          -0.7
1      DQ1        407.2     410.0         -0.3       64.5       67.2          -0.3
2      DQ2        405.4     410.0         -0.7       62.8       67.2          -0.5
3      DQ3        407.6     410.5          0.2       64.7       67.6           0.2
4      DQ4        405.6     410.3         -0.6       63.0       67.2          -0.6
5      DQ5        408.3     411.4          1.1       65.3       68.3           0.8
6      DQ6        405.8     408.6         -1.2       63.1       65.9          -1.2
7      DQ7        405.3     411.9          0.0       63.0       68.5          -0.1
8      DQ8        406.2     409.9         -0.7       63.6       67.0          -0.8
9      DQ9        406.7     411.0          0.1       64.1       68.0           0.0
10     DQ10       406.8     411.0          0.3       64.1       67.6           0.0
11     DQ11       406.6     409.7         -0.3       63.9       66.8          -0.4
12     DQ12       404.3     410.3         -1.2       62.1       67.3          -1.1
13     DQ13       407.6     410.4          0.2       64.6       67.4           0.0
14     DQ14       404.8     408.5         -2.4       62.5       65.8          -2.1
15     DQ15       406.4     412.1          1.0       63.9       68.7           0.7
16     DQ16       405.3     407.9         -2.1       62.9       65.5          -1.8
17     DQ17       406.7     411.1          0.3       64.2       68.0           0.1
18     DQ18       405.5     408.5         -1.5       62.9       65.9          -1.4
19     DQ19       407.0     410.3         -0.2       64.4       67.3          -0.2
20     DQ20       405.8     408.2         -0.9       63.2       65.6          -0.8
21     DQ21       409.5     411.4          2.1       66.7       68.4           1.9
22     DQ22       407.1     409.3         -0.6       64.6       66.8          -0.4
23     DQ23       407.5     411.6          0.3       64.8       68.7           0.3
24     DQ24       407.4     412.9          0.8       64.8       69.6           0.7
25     DQ25       407.1     412.2          0.6       64.6       69.2           0.6
26     DQ26       403.6     409.9         -0.4       61.9       67.1          -0.2
27     DQ27       406.2     411.8          1.3       63.7       68.7           1.2
28     DQ28       402.8     411.9         -2.0       61.2       68.6          -1.5
29     DQ29       408.2     411.9          1.8       65.8       68.7           1.6
30     DQ30       403.7     412.3         -1.6       62.0       69.0          -1.2
31     DQ31       409.2     414.2          2.8       66.4       70.7           2.4
32     DBI0       404.8     412.0         -1.4       62.7       68.9          -1.0
33     DBI1       410.0     412.5          2.7       66.9       69.4           2.3
34     DBI2       405.4     408.7         -1.5       63.3       66.0          -1.1
35     DBI3       409.6     413.4          2.6       66.5       70.0           2.2
36     ECC0       406.1     409.2         -1.1       63.8       66.8          -0.8
37     ECC1       408.5     411.9          1.3       66.2       69.0           1.2
38     ECC2       405.9     409.1         -1.1       63.6       66.5          -0.8
39     ECC3       407.3     410.4          0.6       64.8       67.6           0.7
40     parity     404.6     409.8         -0.4       62.4       66.8          -0.2
41     spare      410.6     412.2          3.0       67.5       68.9           2.5
valid             409.4     409.4          0.9       66.4       66.4           0.6
=====  ======  ========  ========  ===========  =========  =========  ============

u_pc3 at FF
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        405.9     409.2         -1.1       63.3       66.5          -0.7
1      DQ1        407.3     410.1         -0.3       64.5       67.4          -0.3
2      DQ2        405.4     410.1         -0.7       62.9       67.2          -0.6
3      DQ3        407.7     411.0          0.3       64.8       68.1           0.2
4      DQ4        405.7     410.3         -0.6       63.1       67.2          -0.6
5      DQ5        408.3     411.3          1.0       65.4       68.2           0.7
6      DQ6        406.0     408.5         -1.2       63.3       65.9          -1.2
7      DQ7        405.5     412.0          0.1       63.1       68.6          -0.1
8      DQ8        406.4     410.0         -0.6       63.8       67.0          -0.7
9      DQ9        406.6     411.0          0.1       64.0       68.0           0.0
10     DQ10       406.7     411.0          0.3       64.0       67.7          -0.1
11     DQ11       406.7     409.7         -0.2       64.0       66.8          -0.3
12     DQ12       404.4     410.3         -1.2       62.2       67.3          -1.1
13     DQ13       407.6     410.3          0.1       64.7       67.3          -0.1
14     DQ14       404.8     408.5         -2.4       62.5       65.8          -2.1
15     DQ15       406.4     412.2          1.0       63.9       68.8           0.7
16     DQ16       405.4     408.0         -2.1       62.9       65.6          -1.8
17     DQ17       406.7     411.1          0.3       64.1       68.0           0.1
18     DQ18       405.5     408.3         -1.6       62.9       65.7          -1.5
19     DQ19       406.9     410.6         -0.2       64.3       67.5          -0.2
20     DQ20       405.8     408.3         -0.9       63.2       65.6          -0.8
21     DQ21       409.7     411.3          2.1       66.8       68.3           1.9
22     DQ22       407.1     409.5         -0.6       64.6       66.9          -0.4
23     DQ23       407.5     411.8          0.3       64.8       68.8           0.3
24     DQ24       407.6     413.0          0.8       64.9       69.6           0.7
25     DQ25       406.8     412.1          0.5       64.3       69.1           0.5
26     DQ26       403.9     410.0         -0.3       62.2       67.2          -0.2
27     DQ27       406.3     411.8          1.3       63.8       68.7           1.1
28     DQ28       402.9     412.0         -2.0       61.2       68.8          -1.6
29     DQ29       408.3     411.9          1.8       65.9       68.7           1.6
30     DQ30       403.7     412.4         -1.7       61.9       69.1          -1.2
31     DQ31       409.3     414.1          2.9       66.5       70.6           2.5
32     DBI0       404.9     412.2         -1.3       62.9       69.0          -0.9
33     DBI1       410.0     412.6          2.6       66.8       69.4           2.3
34     DBI2       405.5     408.8         -1.5       63.5       66.1          -1.1
35     DBI3       409.6     413.4          2.6       66.5       70.0           2.2
36     ECC0       406.2     409.0         -1.2       63.8       66.6          -0.8
37     ECC1       408.5     412.0          1.4       66.2       69.0           1.3
38     ECC2       406.0     409.2         -1.0       63.7       66.5          -0.7
39     ECC3       407.3     410.5          0.7       64.9       67.7           0.7
40     parity     404.6     409.8         -0.4       62.4       66.8          -0.2
41     spare      410.6     412.2          3.0       67.5       68.9           2.5
valid             409.3     409.3          0.7       66.3       66.3           0.4
=====  ======  ========  ========  ===========  =========  =========  ============
