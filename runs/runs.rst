Runs
====

One row a run that decided something. WNS and TNS are setup at SS (0.63 V,
100 C) with 5% OCV, in ps; hold is at FF up to r05 and the worst of any mode
and corner from r06 (shift mode in r06, r10 and r12). DRC counts the deck's
errors for runs that signoff judged. Area is standard-cell area in um2
without taps and fill. Each run has its record beside this table.

====  ======================================  ==========  ======  ========  =====  ========  =====  ======  ===========================
Run   Netlist                                 Stage       WNS     TNS       Hold   Overflow  DRC    Area    Cells placed
====  ======================================  ==========  ======  ========  =====  ========  =====  ======  ===========================
r01   interim (retry tracker mostly absent)   placement   -47.2   -909      n/a    n/a       n/a    8366    48,870
r02   complete, 16 entries                    placement   -471.6  -130,709  n/a    n/a       n/a    10243   63,055
r03   complete, 8 entries, retry pass 1       placement   -287.2  -63,124   n/a    n/a       n/a    9248    56,873
r04   complete, 8 entries, retry pass 2       placement   -71.4   -5,952    n/a    n/a       n/a    9291    56,873
r05   interim (r01's database)                GDS         -16.7   -65       0      0         0      9360    48,870 before the tree
r06   complete, r04 RTL, LVT tree             signoff     +1.6    0         -163   0         109    10154   65,162 final
r07   complete, LVT BUFx*f tree               tree        -3.5    -6        0      n/a       n/a    n/a     56,739
r08   complete, SLVT BUFx*f, 30-sink leaves   tree        -4.0    -5        0      n/a       n/a    n/a     56,739
r09   r08 with root chains                    tree        -1.2    -2        0      n/a       n/a    n/a     57,701
r10   complete, r06 fixes, M8 0.544 um        signoff     -10.3   -70       -80    0         0      10351   57,733
r11   fixed RTL (stopped at the tree)         tree        n/a     n/a       n/a    n/a       n/a    n/a     n/a
r12   frozen RTL aa79016                      signoff     +3.6    0         -17.5  0         0      10419   58,159; 66,680 final
r12s  r12 from the tree, shift-mode hold      slack       +10.6   0         +4.3   0         n/a    10433   58,159; 66,880 final
r13   coarse gates, hub tree, shift repair    signoff     -20.7   -51       -2.9   0         0      10918   58,789; 68,620 final
r14   r13 from a clean checkout, routed ECO   signoff     +6.7    0         +4.0   0         0      10927   58,789; 68,707 final
r15   r14 rebuilt, release 1.1 clock ECO      signoff     +6.7    0         +4.0   0         0      10927   58,789; 68,710 final
r16   r15 rebuilt, release 1.2 grid ECO       signoff     +6.8    0         +4.0   0         0      10927   58,789; 68,710 final
r17   r16's release 1.2, power by part        power       n/a     n/a       n/a    n/a       n/a    10927   68,710 final
r16c  r16's 1.0 tree, scan order by arrival   tree        0       0         +10.0  n/a       n/a    n/a     2,141 hold buffers (5,286)
r18   release 2.0, tree built for power       signoff     +11.3   0         +5.0   0         0      10410   58,792; 64,160 final
r19   all four releases, clean checkout       signoff     +11.3   0         +5.0   0         0      10410   58,792; 64,160 final (2.0)
r20   r19 in sign-off order 1.0 to 2.0        signoff     +11.3   0         +5.0   0         0      10410   58,792; 64,160 final (2.0)
r21   release 2.1, repaired RTL               signoff     +14.3   0         +5.0   0         0      10494   59,382; 64,922 final
r22   release 2.2, six more repairs           signoff     +1.8    0         +5.8   0         0      10626   60,205; 66,027 final
r23   r22 from a clean checkout, one run      signoff     +1.8    0         +5.8   0         0      10626   60,205; 66,027 final
r24   release 2.3, retry tail repairs         trim stop   0.00    0         0.00   0         n/a    11332   65,745 before the tree
r25   r24 from routing, SRAM leads mended     signoff     +12.0   0         +4.1   0         0      11328   65,745; 71,457 final
r26   release 2.3, clean clone, views after   signoff     +12.0   0         +4.1   0         0      11329   65,745; 71,458 final
r27   r26 from a clean checkout, one run      signoff     +12.0   0         +4.1   0         0      11329   65,745; 71,458 final
r28   release 2.4, class of unrecorded entries signoff     +2.3    0         +5.0   0         0      n/a     67,816 synth; own clock report FAIL 351.0 ps
r29   release 2.5, 1024 classes (1b0aa63)     tree stop   n/a     n/a       n/a    n/a       n/a    n/a     pad target 353.8 ps
r29b  r29 with root-gated class banks         route stop  n/a     n/a       n/a    n/a       n/a    n/a     85,941 synth; 354.0 ps max at SS after the tree
r30   r29b, late-register rule in one pass    tree stop   n/a     n/a       n/a    n/a       n/a    n/a     pad target 347.1 ps
r31   release 2.5, list class copy            route stop  n/a     n/a       n/a    0         n/a    n/a     89,379 synth; 88,698 placed; session ended after ECO routing
r32   release 2.5, clean clone, trim again    signoff     +6.5    0         +0.5   0         0      14680   88,698; 95,330 final; SIGNOFF FAIL (power goals), 343.1 ps
====  ======================================  ==========  ======  ========  =====  ========  =====  ======  ===========================
