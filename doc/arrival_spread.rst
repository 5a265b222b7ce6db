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

The figures come from the routed databases of run 27 (build/topflow/6_final.odb and build/pcflow/6_final.odb),
timed flat with extracted parasitics and the scripts and constraints of commit e9d279b,
in one sta session for each corner.

Summary
-------

Times are in ps.

======  =====  =========  ===========  ==========  ============  =====  ======
corner  copy   late mean  late spread  early mean  early spread  limit  result
======  =====  =========  ===========  ==========  ============  =====  ======
SS      u_pc0      482.9         13.2        88.3          13.3     40    pass
SS      u_pc1      483.0         13.4        88.3          13.2     40    pass
SS      u_pc2      482.5         13.4        88.0          13.4     40    pass
SS      u_pc3      483.3         13.6        88.6          13.4     40    pass
FF      u_pc0      408.4         11.0        65.7           9.2     40    pass
FF      u_pc1      408.5         11.1        65.8           9.4     40    pass
FF      u_pc2      408.3         11.2        65.6           9.4     40    pass
FF      u_pc3      408.6         11.2        65.9           9.4     40    pass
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
0      DQ0        478.6     484.1         -1.5       83.5       90.1          -1.1
1      DQ1        480.8     485.8         -0.4       85.8       92.1          -0.2
2      DQ2        478.0     485.8         -0.8       82.8       91.8          -0.7
3      DQ3        481.0     486.3          0.1       85.9       92.4           0.2
4      DQ4        478.2     485.2         -1.2       82.9       90.9          -1.3
5      DQ5        481.8     486.9          0.9       86.7       92.8           0.7
6      DQ6        478.2     483.5         -2.1       82.8       89.5          -2.2
7      DQ7        478.4     486.9         -0.3       84.0       92.5          -0.3
8      DQ8        478.9     484.4         -1.6       83.4       90.1          -1.7
9      DQ9        479.8     486.5         -0.3       84.9       92.5          -0.3
10     DQ10       479.8     485.4         -0.7       84.0       90.6          -1.1
11     DQ11       479.1     484.7         -1.0       84.1       90.6          -1.0
12     DQ12       477.4     485.4         -1.9       82.9       91.2          -1.9
13     DQ13       480.5     485.2         -0.3       85.3       91.1          -0.2
14     DQ14       478.1     483.1         -3.1       82.8       89.0          -2.8
15     DQ15       480.2     487.6          0.8       85.6       93.0           0.7
16     DQ16       477.8     483.6         -2.5       82.5       90.0          -2.2
17     DQ17       479.9     486.4         -0.2       85.2       92.2          -0.2
18     DQ18       477.9     483.6         -1.9       82.6       89.9          -1.7
19     DQ19       480.3     485.4         -0.6       85.4       91.1          -0.5
20     DQ20       478.7     483.1         -1.0       83.5       89.1          -0.6
21     DQ21       484.6     487.0          3.0       90.5       92.9           3.5
22     DQ22       481.2     485.3         -0.3       86.1       91.2          -0.3
23     DQ23       481.0     487.3          0.4       86.2       93.1           0.6
24     DQ24       481.0     488.9          0.9       85.7       94.1           0.5
25     DQ25       480.6     488.8          0.8       86.0       94.7           0.9
26     DQ26       478.6     485.3         -0.2       84.3       90.9          -0.4
27     DQ27       479.3     487.2          1.5       84.7       92.9           1.5
28     DQ28       477.1     486.4         -2.0       82.7       91.5          -1.9
29     DQ29       483.2     487.8          2.5       88.2       93.9           2.5
30     DQ30       478.0     487.5         -1.3       83.5       92.6          -1.1
31     DQ31       483.8     490.3          3.4       88.7       95.6           3.1
32     DBI0       478.8     487.7         -0.9       84.0       93.2          -0.8
33     DBI1       484.0     489.0          3.3       88.5       94.7           3.0
34     DBI2       479.5     483.6         -1.3       84.9       89.6          -1.2
35     DBI3       483.2     489.4          2.9       87.7       94.6           2.6
36     ECC0       479.9     485.5         -0.7       84.6       91.8          -0.5
37     ECC1       482.5     488.9          1.9       87.0       94.9           1.9
38     ECC2       480.0     484.2         -0.6       84.9       90.2          -0.6
39     ECC3       481.6     485.9          1.1       86.7       91.7           1.2
40     parity     477.3     485.2          0.6       82.3       90.8           0.4
41     spare      486.2     488.0          4.5       90.6       92.4           3.5
valid             483.1     483.1          0.2       88.7       88.7           0.4
=====  ======  ========  ========  ===========  =========  =========  ============

u_pc1 at SS
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        478.8     484.0         -1.5       83.7       89.9          -1.2
1      DQ1        480.6     485.9         -0.5       85.7       92.2          -0.3
2      DQ2        478.0     485.7         -0.9       82.9       91.6          -0.7
3      DQ3        481.0     486.7          0.1       85.9       92.9           0.3
4      DQ4        478.3     485.1         -1.3       83.0       90.8          -1.3
5      DQ5        481.8     487.0          0.8       86.8       92.9           0.6
6      DQ6        478.2     483.3         -2.2       82.8       89.3          -2.3
7      DQ7        478.4     486.6         -0.4       84.0       92.1          -0.4
8      DQ8        479.1     484.7         -1.5       83.5       90.3          -1.6
9      DQ9        479.8     486.6         -0.3       84.9       92.5          -0.3
10     DQ10       479.6     485.6         -0.7       84.0       90.9          -1.2
11     DQ11       479.6     484.6         -0.9       84.6       90.6          -0.8
12     DQ12       477.6     485.4         -1.9       83.1       91.1          -1.8
13     DQ13       480.6     485.4         -0.3       85.3       91.2          -0.3
14     DQ14       478.2     483.4         -3.0       82.9       89.3          -2.7
15     DQ15       479.9     487.5          0.8       85.3       92.9           0.7
16     DQ16       478.0     483.3         -2.6       82.8       89.7          -2.3
17     DQ17       480.1     486.6         -0.1       85.4       92.4          -0.1
18     DQ18       478.0     483.6         -1.9       82.8       89.7          -1.7
19     DQ19       480.5     485.5         -0.5       85.6       91.3          -0.4
20     DQ20       478.9     483.2         -1.0       83.7       89.2          -0.6
21     DQ21       484.3     487.0          2.9       90.2       93.0           3.4
22     DQ22       481.1     485.4         -0.3       86.0       91.3          -0.4
23     DQ23       481.0     487.5          0.4       86.2       93.2           0.5
24     DQ24       481.3     489.0          0.9       85.9       94.2           0.5
25     DQ25       480.7     488.8          0.8       86.1       94.6           0.9
26     DQ26       478.7     485.3         -0.2       84.4       90.9          -0.4
27     DQ27       479.5     487.4          1.5       84.9       93.0           1.5
28     DQ28       477.0     486.5         -1.9       82.5       91.6          -1.7
29     DQ29       483.1     487.8          2.3       88.5       93.9           2.3
30     DQ30       477.9     487.6         -1.2       83.4       92.8          -1.1
31     DQ31       483.7     490.4          3.4       88.7       95.7           3.1
32     DBI0       479.1     487.8         -0.9       84.3       93.3          -0.8
33     DBI1       484.0     489.4          3.4       88.4       95.1           3.1
34     DBI2       479.7     483.7         -1.2       85.1       89.8          -1.1
35     DBI3       483.2     489.5          2.9       87.7       94.8           2.5
36     ECC0       480.1     485.6         -0.6       85.1       91.8          -0.4
37     ECC1       482.8     488.6          1.8       87.3       94.6           1.8
38     ECC2       480.0     484.6         -0.6       84.9       90.2          -0.5
39     ECC3       481.5     486.0          1.1       86.6       91.9           1.2
40     parity     477.4     485.3          0.7       82.5       91.4           0.5
41     spare      486.4     488.4          4.5       90.9       92.7           3.5
valid             483.4     483.4          0.4       89.0       89.0           0.7
=====  ======  ========  ========  ===========  =========  =========  ============

u_pc2 at SS
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        478.5     483.6         -1.3       83.4       89.6          -0.9
1      DQ1        480.2     485.3         -0.5       85.2       91.6          -0.3
2      DQ2        477.5     485.3         -1.0       82.4       91.2          -0.9
3      DQ3        480.5     485.9          0.1       85.4       92.1           0.2
4      DQ4        477.8     484.6         -1.3       82.7       90.3          -1.4
5      DQ5        481.3     486.8          0.9       86.2       92.8           0.7
6      DQ6        477.9     483.1         -2.1       82.6       89.2          -2.2
7      DQ7        477.6     486.1         -0.5       83.2       91.6          -0.5
8      DQ8        478.6     484.4         -1.5       83.2       90.0          -1.6
9      DQ9        479.5     486.0         -0.3       84.6       92.0          -0.3
10     DQ10       479.4     484.9         -0.7       83.9       90.2          -1.1
11     DQ11       479.1     484.0         -1.0       84.1       90.0          -0.9
12     DQ12       477.0     485.1         -1.9       82.5       90.9          -1.9
13     DQ13       480.0     484.9         -0.3       84.7       90.8          -0.3
14     DQ14       477.8     483.0         -2.9       82.6       89.0          -2.6
15     DQ15       479.8     487.1          0.8       85.3       92.6           0.6
16     DQ16       477.7     482.7         -2.5       82.5       89.1          -2.2
17     DQ17       479.8     485.9         -0.1       85.2       91.7          -0.1
18     DQ18       477.6     483.6         -1.7       82.4       90.0          -1.5
19     DQ19       480.0     484.9         -0.5       85.2       90.6          -0.4
20     DQ20       478.4     482.6         -1.0       83.3       88.6          -0.6
21     DQ21       483.8     486.5          2.8       89.8       92.5           3.3
22     DQ22       480.8     484.9         -0.3       85.7       90.8          -0.3
23     DQ23       480.7     487.0          0.5       85.9       92.8           0.6
24     DQ24       480.8     488.4          0.9       85.5       93.6           0.5
25     DQ25       480.3     488.2          0.8       85.8       94.1           0.8
26     DQ26       478.3     485.0         -0.1       84.1       90.7          -0.3
27     DQ27       479.0     486.7          1.5       84.4       92.9           1.5
28     DQ28       476.6     486.1         -1.9       82.2       91.2          -1.7
29     DQ29       482.6     487.5          2.4       88.2       93.7           2.3
30     DQ30       477.5     487.1         -1.3       83.1       92.2          -1.1
31     DQ31       483.5     490.1          3.5       88.5       95.5           3.2
32     DBI0       478.7     487.4         -0.9       83.9       93.0          -0.8
33     DBI1       483.5     488.5          3.2       88.1       94.3           2.9
34     DBI2       479.3     483.2         -1.2       84.6       89.3          -1.1
35     DBI3       482.8     488.8          2.8       87.3       94.1           2.4
36     ECC0       479.8     485.5         -0.6       84.6       91.8          -0.4
37     ECC1       482.2     488.3          1.8       86.7       94.3           1.7
38     ECC2       479.7     483.9         -0.8       84.6       89.6          -0.8
39     ECC3       481.2     485.8          1.3       86.3       91.7           1.4
40     parity     477.0     484.7          0.6       82.1       90.6           0.4
41     spare      485.9     487.8          4.4       90.3       92.2           3.4
valid             483.0     483.0          0.5       88.7       88.7           0.7
=====  ======  ========  ========  ===========  =========  =========  ============

u_pc3 at SS
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        479.3     484.6         -1.3       84.2       90.6          -1.0
1      DQ1        481.0     486.2         -0.4       86.0       92.5          -0.2
2      DQ2        478.3     485.8         -1.0       83.0       91.6          -0.9
3      DQ3        481.3     487.1          0.3       86.1       93.2           0.4
4      DQ4        478.4     485.4         -1.2       83.1       91.0          -1.3
5      DQ5        482.1     487.3          0.7       86.9       93.1           0.5
6      DQ6        478.6     483.8         -2.1       83.2       89.7          -2.2
7      DQ7        478.4     487.1         -0.5       83.9       92.6          -0.5
8      DQ8        479.1     485.4         -1.3       83.5       91.1          -1.3
9      DQ9        480.1     486.9         -0.3       85.2       92.8          -0.3
10     DQ10       479.7     485.7         -0.9       84.3       90.8          -1.3
11     DQ11       480.0     484.8         -0.8       84.9       90.7          -0.8
12     DQ12       477.8     485.9         -1.9       83.2       91.6          -1.9
13     DQ13       480.8     485.6         -0.4       85.5       91.4          -0.4
14     DQ14       478.5     483.9         -3.0       83.2       89.7          -2.7
15     DQ15       480.3     487.9          0.7       85.6       93.3           0.5
16     DQ16       478.4     483.8         -2.4       83.2       90.1          -2.1
17     DQ17       480.2     486.8         -0.1       85.5       92.6          -0.1
18     DQ18       478.3     483.6         -2.0       83.1       89.8          -1.9
19     DQ19       480.8     485.9         -0.5       85.9       91.7          -0.3
20     DQ20       479.1     483.4         -1.0       83.9       89.4          -0.6
21     DQ21       484.7     487.4          2.8       90.6       93.3           3.4
22     DQ22       481.4     485.9         -0.3       86.3       91.8          -0.4
23     DQ23       481.4     488.3          0.6       86.6       94.1           0.8
24     DQ24       481.4     489.1          0.9       86.0       94.3           0.5
25     DQ25       480.6     488.5          0.6       86.0       94.2           0.7
26     DQ26       479.3     485.9         -0.1       85.0       91.4          -0.2
27     DQ27       479.8     487.6          1.5       85.2       93.4           1.5
28     DQ28       477.3     487.2         -1.9       82.8       92.3          -1.8
29     DQ29       483.5     488.0          2.4       88.8       94.1           2.3
30     DQ30       478.3     487.8         -1.2       83.8       92.9          -1.1
31     DQ31       484.1     490.8          3.7       89.0       96.1           3.3
32     DBI0       479.4     488.4         -0.8       84.6       93.9          -0.7
33     DBI1       484.1     489.3          3.1       88.6       94.9           2.8
34     DBI2       480.1     484.0         -1.1       85.5       90.1          -1.0
35     DBI3       483.5     489.5          2.9       87.9       94.7           2.5
36     ECC0       480.2     485.8         -0.7       84.9       92.0          -0.5
37     ECC1       483.1     489.0          2.0       87.6       95.0           1.9
38     ECC2       480.4     484.7         -0.7       85.3       90.3          -0.7
39     ECC3       481.9     486.2          1.2       87.0       92.0           1.3
40     parity     477.8     485.5          0.6       82.9       91.2           0.4
41     spare      486.5     488.5          4.4       90.8       92.8           3.3
valid             483.4     483.4          0.2       89.0       89.0           0.4
=====  ======  ========  ========  ===========  =========  =========  ============

u_pc0 at FF
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        405.7     409.0         -1.2       63.1       66.2          -0.8
1      DQ1        407.2     409.9         -0.2       64.5       67.2          -0.2
2      DQ2        405.4     410.1         -0.6       62.9       67.2          -0.5
3      DQ3        407.6     410.4          0.2       64.7       67.5           0.1
4      DQ4        405.6     410.2         -0.5       63.0       67.2          -0.5
5      DQ5        408.2     411.2          1.1       65.3       68.1           0.8
6      DQ6        405.8     408.5         -1.2       63.2       65.8          -1.2
7      DQ7        405.3     412.0          0.1       63.0       68.5           0.0
8      DQ8        406.1     409.8         -0.8       63.5       66.8          -0.8
9      DQ9        406.5     410.9          0.1       63.9       67.9           0.0
10     DQ10       406.8     411.0          0.3       64.1       67.7           0.0
11     DQ11       406.4     409.7         -0.3       63.8       66.8          -0.4
12     DQ12       404.2     410.1         -1.2       62.0       67.2          -1.2
13     DQ13       407.6     410.2          0.2       64.7       67.2           0.0
14     DQ14       404.6     408.3         -2.5       62.4       65.6          -2.1
15     DQ15       406.5     412.2          1.1       64.0       68.8           0.8
16     DQ16       405.2     408.0         -2.1       62.8       65.5          -1.8
17     DQ17       406.6     411.0          0.3       64.0       67.9           0.1
18     DQ18       405.4     408.3         -1.5       62.8       65.7          -1.4
19     DQ19       406.6     410.3         -0.3       64.0       67.2          -0.3
20     DQ20       405.7     408.2         -0.9       63.1       65.5          -0.8
21     DQ21       409.7     411.2          2.2       66.9       68.2           1.9
22     DQ22       407.1     409.3         -0.5       64.7       66.8          -0.3
23     DQ23       407.4     411.4          0.2       64.7       68.5           0.3
24     DQ24       407.4     412.8          0.8       64.7       69.5           0.7
25     DQ25       406.9     412.2          0.7       64.4       69.2           0.6
26     DQ26       403.6     409.7         -0.4       61.9       67.0          -0.3
27     DQ27       406.1     411.7          1.2       63.6       68.6           1.1
28     DQ28       402.9     411.6         -2.1       61.3       68.3          -1.6
29     DQ29       408.2     411.9          1.9       65.8       68.7           1.7
30     DQ30       403.5     412.2         -1.7       61.7       68.9          -1.3
31     DQ31       409.3     413.9          2.8       66.4       70.5           2.4
32     DBI0       404.6     412.0         -1.4       62.6       68.8          -1.0
33     DBI1       410.1     412.5          2.7       67.0       69.4           2.3
34     DBI2       405.3     408.7         -1.5       63.2       66.0          -1.1
35     DBI3       409.5     413.5          2.6       66.5       70.0           2.2
36     ECC0       406.0     408.9         -1.2       63.7       66.5          -0.8
37     ECC1       408.4     411.9          1.4       66.1       69.0           1.3
38     ECC2       405.9     408.9         -1.0       63.6       66.3          -0.7
39     ECC3       407.2     410.3          0.6       64.7       67.5           0.6
40     parity     404.4     409.8         -0.4       62.2       66.8          -0.2
41     spare      410.5     412.0          3.0       67.5       68.7           2.5
valid             409.2     409.2          0.7       66.2       66.2           0.5
=====  ======  ========  ========  ===========  =========  =========  ============

u_pc1 at FF
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        405.8     408.9         -1.2       63.2       66.2          -0.8
1      DQ1        407.2     410.0         -0.3       64.5       67.3          -0.3
2      DQ2        405.5     410.0         -0.6       62.9       67.1          -0.5
3      DQ3        407.6     410.7          0.2       64.7       67.8           0.1
4      DQ4        405.7     410.1         -0.6       63.1       67.1          -0.6
5      DQ5        408.3     411.3          1.1       65.4       68.3           0.8
6      DQ6        405.8     408.5         -1.2       63.2       65.8          -1.2
7      DQ7        405.4     412.0          0.1       63.0       68.6          -0.1
8      DQ8        406.2     410.0         -0.8       63.6       67.0          -0.8
9      DQ9        406.6     411.0          0.1       63.9       67.9           0.0
10     DQ10       406.6     411.2          0.3       63.9       67.9           0.0
11     DQ11       406.7     409.7         -0.2       64.0       66.8          -0.3
12     DQ12       404.3     410.2         -1.2       62.1       67.2          -1.1
13     DQ13       407.7     410.3          0.1       64.7       67.3           0.0
14     DQ14       404.8     408.5         -2.4       62.5       65.8          -2.1
15     DQ15       406.4     412.2          1.1       63.9       68.8           0.8
16     DQ16       405.3     407.8         -2.1       62.9       65.4          -1.9
17     DQ17       406.7     411.1          0.3       64.2       68.0           0.1
18     DQ18       405.5     408.2         -1.6       62.9       65.6          -1.4
19     DQ19       406.7     410.4         -0.2       64.1       67.4          -0.3
20     DQ20       405.8     408.3         -0.9       63.2       65.6          -0.8
21     DQ21       409.6     411.2          2.1       66.7       68.2           1.9
22     DQ22       407.1     409.4         -0.5       64.6       66.8          -0.3
23     DQ23       407.4     411.5          0.2       64.7       68.5           0.3
24     DQ24       407.5     412.9          0.8       64.9       69.5           0.7
25     DQ25       407.0     412.3          0.7       64.5       69.3           0.6
26     DQ26       403.6     409.8         -0.4       61.9       67.0          -0.3
27     DQ27       406.2     411.7          1.2       63.8       68.7           1.1
28     DQ28       402.9     411.7         -2.0       61.2       68.4          -1.6
29     DQ29       408.0     411.9          1.8       65.6       68.6           1.6
30     DQ30       403.5     412.3         -1.7       61.7       69.0          -1.2
31     DQ31       409.3     414.0          2.8       66.4       70.5           2.4
32     DBI0       404.8     412.0         -1.4       62.8       68.9          -1.0
33     DBI1       410.1     412.8          2.8       67.0       69.6           2.4
34     DBI2       405.4     408.8         -1.5       63.4       66.0          -1.1
35     DBI3       409.5     413.5          2.6       66.5       70.1           2.2
36     ECC0       406.0     408.9         -1.2       63.8       66.5          -0.8
37     ECC1       408.4     411.9          1.3       66.1       69.0           1.2
38     ECC2       405.9     409.2         -0.9       63.6       66.6          -0.7
39     ECC3       407.1     410.5          0.6       64.7       67.6           0.6
40     parity     404.5     409.8         -0.4       62.3       66.8          -0.2
41     spare      410.7     412.2          3.0       67.6       68.9           2.6
valid             409.4     409.4          0.9       66.4       66.4           0.6
=====  ======  ========  ========  ===========  =========  =========  ============

u_pc2 at FF
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        405.7     408.7         -1.0       63.1       66.0          -0.7
1      DQ1        406.9     409.7         -0.3       64.2       67.0          -0.3
2      DQ2        405.2     409.8         -0.7       62.7       67.0          -0.5
3      DQ3        407.3     410.2          0.2       64.5       67.4           0.1
4      DQ4        405.5     409.8         -0.6       62.9       66.9          -0.6
5      DQ5        408.0     411.2          1.2       65.1       68.2           0.8
6      DQ6        405.7     408.4         -1.2       63.0       65.7          -1.2
7      DQ7        404.9     411.7          0.0       62.6       68.2          -0.1
8      DQ8        406.0     409.8         -0.7       63.4       66.8          -0.8
9      DQ9        406.4     410.7          0.1       63.8       67.7           0.0
10     DQ10       406.5     410.8          0.4       63.8       67.5           0.0
11     DQ11       406.5     409.4         -0.3       63.8       66.5          -0.4
12     DQ12       403.9     410.0         -1.2       61.8       67.0          -1.2
13     DQ13       407.3     410.1          0.2       64.4       67.1           0.0
14     DQ14       404.5     408.2         -2.4       62.3       65.6          -2.1
15     DQ15       406.4     412.0          1.0       63.9       68.6           0.7
16     DQ16       405.1     407.5         -2.1       62.7       65.1          -1.8
17     DQ17       406.6     410.7          0.3       64.0       67.6           0.1
18     DQ18       405.2     408.3         -1.5       62.7       65.7          -1.3
19     DQ19       406.7     410.0         -0.2       64.1       67.0          -0.3
20     DQ20       405.6     407.9         -0.9       63.0       65.3          -0.8
21     DQ21       409.3     411.0          2.1       66.5       68.0           1.8
22     DQ22       406.9     409.1         -0.5       64.4       66.6          -0.3
23     DQ23       407.2     411.3          0.3       64.6       68.3           0.3
24     DQ24       407.2     412.6          0.8       64.6       69.3           0.7
25     DQ25       406.8     411.9          0.6       64.3       68.9           0.6
26     DQ26       403.5     409.6         -0.3       61.8       66.9          -0.2
27     DQ27       406.0     411.5          1.3       63.5       68.4           1.1
28     DQ28       402.7     411.5         -2.0       61.0       68.2          -1.6
29     DQ29       407.8     411.7          1.8       65.4       68.4           1.6
30     DQ30       403.3     412.0         -1.7       61.5       68.7          -1.3
31     DQ31       409.1     413.9          2.9       66.3       70.4           2.4
32     DBI0       404.5     411.9         -1.4       62.5       68.7          -1.0
33     DBI1       409.9     412.3          2.6       66.8       69.2           2.3
34     DBI2       405.2     408.6         -1.5       63.1       65.9          -1.1
35     DBI3       409.3     413.2          2.5       66.3       69.8           2.1
36     ECC0       405.9     408.9         -1.2       63.7       66.5          -0.8
37     ECC1       408.2     411.7          1.3       65.9       68.8           1.2
38     ECC2       405.7     408.8         -1.1       63.4       66.2          -0.8
39     ECC3       407.0     410.2          0.7       64.5       67.4           0.7
40     parity     404.3     409.6         -0.4       62.1       66.7          -0.2
41     spare      410.3     411.9          3.0       67.3       68.6           2.5
valid             409.1     409.1          0.9       66.2       66.2           0.6
=====  ======  ========  ========  ===========  =========  =========  ============

u_pc3 at FF
~~~~~~~~~~~

=====  ======  ========  ========  ===========  =========  =========  ============
lane   signal  late min  late max  late offset  early min  early max  early offset
=====  ======  ========  ========  ===========  =========  =========  ============
0      DQ0        406.0     409.3         -1.1       63.4       66.5          -0.7
1      DQ1        407.3     410.1         -0.2       64.6       67.4          -0.2
2      DQ2        405.5     410.0         -0.7       63.0       67.1          -0.6
3      DQ3        407.7     410.8          0.3       64.9       67.9           0.2
4      DQ4        405.7     410.2         -0.5       63.1       67.2          -0.6
5      DQ5        408.4     411.4          1.1       65.5       68.3           0.7
6      DQ6        406.0     408.6         -1.1       63.3       65.9          -1.1
7      DQ7        405.2     412.1          0.0       62.9       68.7          -0.1
8      DQ8        406.7     410.3         -0.6       63.8       67.3          -0.6
9      DQ9        406.7     411.1          0.1       64.1       68.0           0.0
10     DQ10       406.7     411.1          0.2       64.0       67.8          -0.1
11     DQ11       406.9     409.8         -0.2       64.2       66.9          -0.3
12     DQ12       404.3     410.4         -1.2       62.1       67.4          -1.2
13     DQ13       407.7     410.3          0.1       64.8       67.3           0.0
14     DQ14       404.8     408.6         -2.4       62.5       66.0          -2.1
15     DQ15       406.6     412.3          1.0       64.0       68.9           0.7
16     DQ16       405.4     408.0         -2.0       63.0       65.5          -1.8
17     DQ17       406.7     411.2          0.3       64.2       68.1           0.1
18     DQ18       405.6     408.3         -1.6       63.0       65.7          -1.5
19     DQ19       407.0     410.6         -0.2       64.4       67.5          -0.2
20     DQ20       405.9     408.3         -0.8       63.3       65.6          -0.8
21     DQ21       409.7     411.4          2.1       66.9       68.3           1.8
22     DQ22       407.2     409.6         -0.5       64.7       67.0          -0.3
23     DQ23       407.6     411.9          0.4       64.9       68.9           0.4
24     DQ24       407.6     412.9          0.8       64.9       69.6           0.7
25     DQ25       406.9     412.0          0.5       64.3       69.0           0.5
26     DQ26       404.0     410.0         -0.3       62.2       67.3          -0.2
27     DQ27       406.4     411.8          1.2       63.9       68.8           1.1
28     DQ28       403.0     412.0         -2.1       61.3       68.7          -1.6
29     DQ29       408.2     412.0          1.8       65.7       68.7           1.6
30     DQ30       403.7     412.3         -1.7       61.9       69.0          -1.3
31     DQ31       409.5     414.2          2.9       66.6       70.7           2.5
32     DBI0       404.9     412.3         -1.4       62.8       69.1          -1.0
33     DBI1       410.1     412.6          2.6       67.0       69.5           2.2
34     DBI2       405.6     409.0         -1.4       63.5       66.3          -1.0
35     DBI3       409.6     413.5          2.6       66.5       70.1           2.2
36     ECC0       406.2     409.0         -1.2       63.8       66.6          -0.8
37     ECC1       408.5     412.0          1.4       66.2       69.1           1.3
38     ECC2       406.0     409.2         -1.1       63.7       66.5          -0.8
39     ECC3       407.3     410.5          0.6       64.8       67.7           0.6
40     parity     404.7     410.0         -0.4       62.5       67.0          -0.2
41     spare      410.6     412.2          2.9       67.5       68.9           2.5
valid             409.3     409.3          0.7       66.3       66.3           0.4
=====  ======  ========  ========  ===========  =========  =========  ============
