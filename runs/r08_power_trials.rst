R08: power and correlation trials for release 1.1
==================================================

Five layouts were built from working trees on top of commit 14e6cf9, each with ``make gds`` at 4 threads in a build folder of its own, and judged with ``signoff run --only`` on a copy of the sign-off configuration whose ``[files]`` name that layout, each with its own ``--out``. Power is the sign-off command's power check on the workload run at the typical corner, slack its slack check. Each trial kept every change of the one before it. The changes went into commits b3b4e7e, aba1b6a and 00d0d13.

==========  ======================================================  ==========  ===========  ==========  ==========  ==========
Trial       Change                                                  Power       Setup        Fast hold   ECO cells   clk tree
==========  ======================================================  ==========  ===========  ==========  ==========  ==========
1.0 (R06)   release 1.0                                             81.12 mW    +0.869 ns    +0.125 ns   1,132       2,831
lib         1.0 RTL, cells timed with the platform's Liberty        82.37 mW    +0.434 ns    +0.112 ns   901         2,984
lib2        clock gates moved to their registers, clusters of       80.21 mW    +0.669 ns    +0.053 ns   0           1,911
            120 um, no sg13g2_buf_2, repeaters 800 um apart
r11a        RTL with 47 new clock gates and gated SRAM read data    73.39 mW    +0.591 ns    +0.088 ns   890         2,075
r11b        vias at the LEF's 20 ohm, ECO stage on the open         73.67 mW    +0.689 ns    +0.071 ns   0           2,055
            extractor, ECO hold margin 0.02 ns
r11c        residual logic held outside captures, alarm_phases      71.21 mW    +0.657 ns    +0.029 ns   0           1,832
            gated
==========  ======================================================  ==========  ===========  ==========  ==========  ==========

Setup is the func mode at the slow corner and hold the fast corner, both from sign-off. "ECO cells" are the cells that the ECO stage added, all hold buffers, and "clk tree" the buffers that the tree builder made for ``clk``.

The Liberty switch alone raised the power by 1.2 mW and cut the setup slack that sign-off reads, because synthesis and repair now aim at the faster library and build less slack. The tree of lib held 2,984 buffers for ``clk`` in 14 levels, 2,319 of them leaves that drove 4.1 sinks on average with a cluster span of 60 um. At 120 um without the smallest buffer, and with each clock gate moved to the middle of its registers, the tree of lib2 held 1,911 buffers in 9 levels, its insertion delay fell from 2.01 to 2.16 ns to 1.49 to 1.63 ns, and the power fell by 2.2 mW. CTS-only trials on lib's placement, judged by the layout tool's clock power estimate, came first:

==========================================  =========  ======  ==================  ===========
Tree                                        Buffers    Levels  Insertion (ns)      Clock (mW)
==========================================  =========  ======  ==================  ===========
60 um, buf_2 to buf_16, 400 um (as 1.0)     2,984      14      2.007 to 2.163      18.4
120 um, buf_4 to buf_16, 800 um             1,803      10      1.394 to 1.524      17.5
the same with gates moved                   1,911      9       1.492 to 1.629      16.7
the same, clusters of 200 um                1,834      9       1.574 to 1.713      17.0
the same with 0.25 ns skew allowed          1,912      9       1.384 to 1.663      16.5
==========================================  =========  ======  ==================  ===========

The third row was kept. A looser skew limit saved 0.2 mW more but spread the arrivals to 0.28 ns, which hold would pay for.

In trial r11a the ECO stage still read fast hold at +0.044 ns, below its margin of 0.08 ns, and added 890 hold buffers. Timing the final DEF of lib2 in the layout tool with sign-off's own SPEF files gave sign-off's figures to the picosecond (setup +0.664, fast hold +0.053 ns), while the tool's own extraction of the same DEF read setup +0.57 ns. The difference lies in the extraction, so r11b extracts with the same open extractor as sign-off. Its ECO stage then read setup +0.688 and fast hold +0.071 ns where sign-off read +0.689 and +0.071 ns.

With the residual logic quiet and ``alarm_phases`` gated, r11c drew 71.21 mW. Its layout moved the sample and skew pins by up to 15 um, because the north strip followed the control logic's area, so the strip was then held at release 1.0's height (commit d7e5aa8), and run R09 is the layout that was kept.

Not done: none of these trials ran the whole sign-off, and the lib trial's power stands for the library change together with the synthesis that followed it.
