Layout runs
===========

Each run below was made with ``make -C flow`` (``place-slice``,
``cts-slice``, ``route-slice`` or ``place-decoder``) at the state of
``flow/`` named in its record. Timing is read after placement at the slow
corner (SS, 0.63 V, 100 C) with the project's SDC in func mode and ideal
clocks, and again after a global route (in brackets). Slack is the worst over all path groups, in ps. Overflow is
the global router's total at a routing adjustment of 0.3 on every layer,
which it reports against the reduced capacity. Instances include taps,
memories and slices, and area is the placed design area with its
utilization. A dash marks a figure that was not kept.

From slice-29 and decoder-26 on, the first figures are read after the clock tree and its
repair, with propagated clocks, setup at the slow corner and hold at the
fast one, and the bracketed ones after the global route stage and its
repair. Overflow is then that of the stage's first global route, at the
same adjustment. Instances and area are read after the global route where
it ran, and a routed run names the violations that the detailed router
left.

=============  =======  =====================  ================  ===================  =====  ========  =========  ==============
run            level    stage reached          WNS               TNS                  hold   overflow  instances  area (um2)
=============  =======  =====================  ================  ===================  =====  ========  =========  ==============
slice-0        slice    legalization failed    --                --                   --     --        34,242     --
slice-1        slice    placed                 -90.5 (-405.6)    -91 (-3,538)         34.2   9,392     70,442     --
slice-2        slice    placed                 -154.4 (-144.9)   -729 (-1,589)        8.8    9,683     70,547     --
slice-3        slice    placed                 -55.0 (-277.5)    -173 (-1,860)        -9.5   9,349     70,515     --
slice-4        slice    placed                 -22.8 (-58.4)     -64 (-1,133)         -9.1   9,946     70,595     20,844 (63%)
slice-5        slice    placed                 -74.5 (-363.4)    -1,165 (-30,622)     -9.1   23,303    70,526     20,848 (63%)
slice-6        slice    placed                 -33.4 (-315.7)    -161 (-3,498)        -9.5   9,908     70,621     20,843 (63%)
slice-7        slice    placed                 -9.7 (-207.9)     -44 (-2,384)         -11.0  9,047     70,606     20,843 (63%)
slice-8        slice    placed                 -27.4 (-81.5)     -132 (-1,047)        -9.5   9,938     70,690     20,846 (63%)
slice-9        slice    placed                 -25.1 (-246.1)    -92 (-2,393)         -8.9   10,824    70,689     20,846 (63%)
slice-10       slice    placed                 -47.6 (-131.4)    -1,143 (-3,371)      -9.5   11,517    71,024     20,878 (63%)
slice-11       slice    placed                 50.6 (-977.4)     0 (-5,374)           -9.6   8,595     71,784     20,913 (63%)
slice-12       slice    placed                 47.8 (-221.0)     0 (-888)             -9.6   8,701     71,661     20,922 (63%)
slice-13       slice    placed                 26.2 (-635.1)     0 (-41,134)          -9.5   6,430     71,304     20,869 (63%)
slice-14       slice    placed                 26.4 (-244.4)     0 (-3,469)           -9.5   4,667     72,012     20,961 (64%)
slice-15       slice    placed                 56.3 (-359.4)     0 (-10,213)          -8.5   29,629    72,542     21,003 (64%)
slice-16       slice    placed                 24.3 (-278.6)     0 (-24,288)          -9.6   265,406   73,466     21,115 (64%)
slice-17       slice    placed                 33.1 (-243.7)     0 (-895)             -8.7   10,081    70,542     20,865 (63%)
slice-18       slice    placed                 29.5 (-11.2)      0 (-11)              -9.3   3,434     71,306     20,916 (63%)
slice-19       slice    placed                 45.2 (35.7)       0 (0)                -8.8   3,414     71,317     21,010 (64%)
slice-20       slice    placed                 37.4 (5.4)        0 (0)                -9.4   3,113     71,269     20,930 (63%)
slice-21       slice    placed                 40.7 (-4.4)       0 (-4)               -9.1   4,327     71,671     20,952 (64%)
slice-22       slice    placed                 46.9 (-95.2)      0 (-650)             -9.5   4,379     71,789     20,930 (63%)
slice-23       slice    placed                 45.3 (13.6)       0 (0)                -9.5   2,691     71,225     20,917 (63%)
slice-24       slice    placed                 26.4 (-32.1)      0 (-32)              -9.4   3,955     71,820     20,952 (64%)
slice-25       slice    placed                 33.8 (-902.8)     0 (-55,648)          -9.5   28,068    71,794     20,960 (64%)
slice-26       slice    placed                 37.1 (-53.3)      0 (-395)             -9.5   2,574     71,510     20,865 (63%)
slice-27       slice    placed                 35.0 (-33.2)      0 (-202)             -9.5   5,047     72,189     20,940 (64%)
slice-28       slice    placed                 29.9 (-3.2)       0 (-9)               -9.3   3,189     71,473     20,866 (63%)
slice-29       slice    clock tree             19.9 (--)         0 (--)               -70.7  --        87,034     22,295 (68%)
slice-30       slice    pin access failed      27.9 (--)         0 (--)               9.7    --        80,766     21,756 (66%)
slice-31       slice    routed, 753 errors     26.9 (12.7)       0 (0)                9.9    5,589     83,647     22,023 (67%)
slice-32       slice    routed, 752 errors     27.0 (10.5)       0 (0)                8.8    5,051     84,734     22,135 (67%)
slice-33       slice    routed, 822 errors     9.9 (8.3)         0 (0)                9.5    5,506     80,208     21,653 (66%)
slice-34       slice    routed, 867 errors     17.5 (30.0)       0 (0)                9.9    4,085     83,360     22,114 (67%)
slice-35       slice    routed, 16 errors      26.0 (16.2)       0 (0)                10.0   2,817     84,176     22,100 (67%)
slice-36       slice    routed, 1 error        22.3 (35.9)       0 (0)                10.0   2,703     85,065     22,144 (67%)
slice-37       slice    routed                 24.1 (10.6)       0 (0)                9.9    3,868     82,383     21,953 (67%)
slice-38       slice    routed                 32.7 (0.4)        0 (0)                9.5    3,750     81,740     21,882 (66%)
slice-39       slice    routed                 16.2 (-57.7)      0 (-58)              10.0   4,123     84,708     22,147 (67%)
slice-40       slice    routed                 25.4 (7.2)        0 (0)                8.6    3,657     82,740     22,004 (67%)
slice-41       slice    routed                 -- (--)           -- (--)              --     --        --         --
slice-42       slice    routed                 30.6 (-30.2)      0 (-32)              6.3    110,447   86,147     22,210 (62%)
slice-43       slice    routed                 23.8 (-66.6)      0 (-570)             9.4    --        85,152     22,136 (62%)
slice-44       slice    routed                 27.0 (18.9)       0 (0)                9.4    --        83,203     22,029 (62%)
slice-45       slice    routed                 -- (--)           -- (--)              --     --        --         --
slice-46       slice    routed, ECO            16.5 (-408.0)     0 (-709)             10.0   --        85,103     22,140 (62%)
slice-47       slice    routed, ECO            16.5 (-408.0)     0 (-709)             10.0   --        85,103     22,140 (62%)
slice-48       slice    routed, ECO            25.2 (0.3)        0 (0)                10.0   --        83,895     22,071 (62%)
slice-49       slice    routed, ECO            25.2 (0.3)        0 (0)                10.0   --        83,895     22,071 (62%)
slice-50       slice    routed, ECO            19.5 (-354.0)     0 (-1,069)           9.2    --        84,523     22,054 (62%)
slice-51       slice    routed, ECO            25.1 (-333.6)     0 (-2,909)           9.6    --        85,291     22,249 (62%)
slice-52       slice    routed, ECO            25.1 (-333.6)     0 (-2,909)           9.6    --        85,291     22,249 (62%)
slice-53       slice    routed, ECO            25.1 (-333.6)     0 (-2,909)           9.6    --        85,291     22,249 (62%)
decoder-1      decoder  power grid failed      --                --                   --     --        --         --
decoder-2      decoder  placed                 -298.0 (-289.8)   -231,626 (-152,919)  56.2   256       123,201    --
decoder-3      decoder  placed                 -261.5 (-257.7)   -84,670 (-68,473)    60.3   256       122,368    220,173 (65%)
decoder-4      decoder  placed                 -306.8 (-279.8)   -77,722 (-58,815)    55.5   --        123,366    --
decoder-5      decoder  placed                 -697.5 (-581.2)   -91,182 (-148,702)   16.0   --        121,269    --
decoder-6      decoder  placed                 -278.9 (-225.7)   -77,286 (-107,380)   16.0   --        121,311    --
decoder-7      decoder  placed                 -1,465 (-2,418)   -142,396 (-162,950)  26.3   --        125,295    --
decoder-8      decoder  placed                 -553.1 (-494.1)   -74,714 (-56,623)    19.7   42,498    127,320    220,885 (65%)
decoder-9      decoder  placed                 -348.1 (-276.8)   -126,231 (-101,200)  34.2   329       119,713    220,367 (65%)
decoder-10     decoder  placed                 -278.9 (-225.7)   -77,286 (-107,380)   16.0   400       121,311    220,461 (65%)
decoder-11     decoder  placed                 -352.4 (-275.0)   -169,384 (-156,073)  14.9   794       127,105    221,004 (65%)
decoder-12     decoder  placed                 -302.5 (-288.8)   -133,105 (-129,604)  17.5   453       127,838    221,060 (65%)
decoder-13     decoder  placed                 -248.4 (-240.5)   -132,911 (-123,390)  29.0   697       123,540    220,678 (65%)
decoder-14     decoder  placed                 -372.1 (-261.5)   -69,797 (-63,221)    16.7   917       123,338    220,669 (65%)
decoder-15     decoder  placed                 -203.8 (-278.3)   -70,793 (-50,728)    17.0   742       122,242    220,618 (65%)
decoder-16     decoder  placed                 -30.3 (-235.8)    -722 (-17,059)       18.1   831       118,370    220,429 (65%)
decoder-17     decoder  placed                 -94.7 (-367.4)    -7,324 (-293,154)    19.8   83,197    124,763    220,928 (65%)
decoder-18     decoder  placed                 -147.8 (-223.8)   -18,398 (-96,298)    16.9   86,659    127,161    221,106 (65%)
decoder-19     decoder  placed                 -197.1 (-320.1)   -56,836 (-212,892)   15.9   190,432   127,971    221,183 (65%)
decoder-20     decoder  placed                 -197.2 (-273.4)   -37,645 (-228,976)   17.1   23,496    124,266    220,845 (65%)
decoder-21     decoder  placed                 -169.4 (-216.4)   -38,395 (-118,235)   17.4   6,045     124,152    220,828 (65%)
decoder-22     decoder  placed                 -171.3 (-213.3)   -7,506 (-60,619)     16.7   28,402    124,557    221,006 (65%)
decoder-23     decoder  placed                 -169.4 (-216.4)   -38,395 (-118,235)   17.4   6,045     124,152    220,828 (65%)
decoder-24     decoder  setup repair failed    --                --                   --     --        --         --
decoder-25     decoder  placed                 27.3 (-128.5)     -- (--)              15.2   --        115,300    -- (65%)
decoder-26     decoder  global route failed    2.0 (--)          0 (--)               9.2    --        --         --
decoder-27     decoder  global routed          -- (-140.5)       -- (-2,086)          --     --        156,459    222,826 (66%)
decoder-28     decoder  global routed          -186.1 (-215.1)   -1,988 (-25,528)     9.7    --        169,751    239,905 (67%)
decoder-29     decoder  routed, unfinished     -98.5 (-211.5)    -8,053 (-181,450)    10.0   --        178,904    --
decoder-30     decoder  routed, 0 violations   -2.0 (-118.8)     -4 (-596)            10.0   --        120,947    236,110 (66%)
decoder-31     decoder  routed, ECO            -37.9 (-158.1)    -- (--)              7.1    --        120,326    --
decoder-32     decoder  routed, ECO            -88.0 (-189.6)    -4,355 (-3,123)      7.2    --        121,497    236,376 (66%)
decoder-33     decoder  routed, ECO            -88.0 (-189.6)    -4,355 (-3,123)      7.2    --        121,497    236,376 (66%)
decoder-34     decoder  routed, ECO            -208.3 (-151.3)   -4,885 (-4,999)      2.5    --        --         --
decoder-35     decoder  routed, ECO            -88.0 (-189.6)    -4,355 (-3,123)      7.2    --        121,497    236,376 (66%)
decoder-36     decoder  routed, ECO            -108.4 (-127.4)   -4,871 (-1,636)      3.1    --        122,568    236,373 (66%)
decoder-37     decoder  routed, ECO            -151.5 (-124.8)   -6,940 (-1,583)      8.2    --        121,517    236,125 (66%)
decoder-38     decoder  routed, ECO            -64.3 (-155.3)    -608 (-947)          10.0   --        123,055    236,187 (66%)
decoder-39     decoder  routed, ECO            -64.3 (-155.3)    -608 (-947)          10.0   --        123,055    236,187 (66%)
decoder-40     decoder  routed, ECO            -63.4 (-257.5)    -715 (-3,854)        3.4    --        125,361    236,355 (66%)
decoder-41     decoder  routed, ECO            -45.0 (-89.5)     -580 (-1,382)        4.8    --        124,621    236,439 (66%)
decoder-43     decoder  routed, ECO            -98.5 (-318.2)    -99 (-14,294)        10.0   --        124,588    236,526 (66%)
decoder-44     decoder  routed, -204.5 ps      -241.7 (-287.3)   -242 (-4,436)        9.6    --        126,809    237,288 (67%)
decoder-45     decoder  routed, ECO            8.4 (-155.7)      0 (-8,201)           10.0   --        130,820    237,309 (67%)
decoder-46     decoder  routed, ECO            1.5 (-162.4)      0 (-650)             10.0   --        129,643    237,125 (67%)
decoder-47     decoder  routed, 286 errors     4.0 (-175.3)      0 (-1,361)           5.3    --        126,392    236,847 (66%)
decoder-48     decoder  routed, ECO            20.5 (-258.1)     0 (-9,897)           9.8    --        126,423    236,653 (66%)
decoder-49     decoder  clock tree             7.0 (--)          0 (--)               9.9    --        --         --
decoder-50     decoder  routed, ECO            20.5 (-258.1)     0 (-9,897)           9.8    --        126,423    236,653 (66%)
decoder-51     decoder  routed, ECO            20.5 (-200.0)     0 (-8,419)           9.8    --        124,351    236,565 (66%)
decoder-52     decoder  routed, ECO            15.0 (-879.4)     0 (-14,645)          9.6    --        128,177    237,268 (67%)
decoder-53     decoder  routed, ECO            15.0 (-100.4)     0 (-310)             9.6    --        126,303    237,149 (67%)
decoder-54     decoder  global route           15.0 (-879.4)     0 (-14,645)          9.6    --        128,177    237,268 (67%)
decoder-55     decoder  global route           15.0 (-879.4)     0 (-14,645)          9.6    --        128,177    237,268 (67%)
decoder-56     decoder  routed, ECO            15.0 (-879.4)     0 (-14,645)          9.6    --        128,177    237,268 (67%)
decoder-57     decoder  routed, ECO            15.0 (-879.4)     0 (-14,645)          9.6    --        128,177    237,268 (67%)
decoder-58     decoder  routed, 8 errors       27.6 (-190.9)     0 (-5,896)           10.0   --        128,382    --
decoder-59     decoder  routed, ECO            15.0 (-879.4)     0 (-14,645)          9.6    --        128,177    237,268 (67%)
decoder-60     decoder  routed, ECO            18.7 (-202.1)     0 (-19,385)          9.2    --        126,876    236,767 (66%)
decoder-61     decoder  routed, ECO            18.7 (-202.1)     0 (-19,385)          9.2    --        126,876    236,767 (66%)
decoder-62     decoder  routed, ECO            26.2 (-8.1)       0 (-25)              10.0   --        124,399    237,087 (66%)
decoder-63     decoder  routed, ECO            23.5 (-523.5)     0 (-10,732)          9.2    --        128,057    237,017 (66%)
decoder-64     decoder  routed, ECO            27.3 (-173.8)     0 (-9,702)           10.0   --        128,550    236,964 (66%)
decoder-65     decoder  routed, ECO            27.3 (-173.8)     0 (-9,702)           10.0   --        128,550    236,964 (66%)
decoder-66     decoder  routed, ECO            27.3 (-173.8)     0 (-9,702)           10.0   --        128,550    236,964 (66%)
=============  =======  =====================  ================  ===================  =====  ========  =========  ==============

The runs differed as follows.

===========  ==================================================================
run          change
===========  ==================================================================
slice-0      generated stand-in netlist of the slice's ports and memories, before
             synthesis had delivered (``slice-0.rst``)
slice-1      first synthesized slice, with a clock-only SDC, since
             ``constraints/slice.sdc`` had not landed yet
slice-2      the project's SDC, worst paths from chain ends to ``scan_out``
slice-3      scan pins at the height of their chains, chains looped back to the
             pin edge (``slice-3.rst``)
slice-4      new slice netlist, read by ``floorplan.py`` only (``slice-10.rst``)
slice-5      outline set by the variable store, 130.3 x 252.2 um
             (``slice-5.rst``)
slice-6      back to the 270 um outline, control pins from 1 um above the core
             edge
slice-7      control pins from 2 um and clear of the scan pins, run twice with
             identical results
slice-8      shared scan procedures, newer netlist again read by
             ``floorplan.py`` only
slice-9      M5 straps at 1.8 um over the memories (``slice-9.rst``)
slice-10     the current netlist really placed, picture in
             ``pictures/slice-10.png``
slice-11     setup repair after legalization, without the platform's list of
             barred cells (``slice-12.rst``)
slice-12     setup repair with that list, SLVT share checked
slice-13     check banks west of the posteriors, priors mirrored
             (``slice-28.rst``)
slice-14     as slice-13 at placement density 0.78, run twice with identical
             results
slice-15     shifters, posterior wrappers and write register fenced into the
             slab east of the posteriors
slice-16     the whole datapath fenced east of the posteriors
slice-17     slice-12's floorplan at density 0.78
slice-18     slice-14 with the posterior wrappers in a 6.2 um strip beside
             their pins
slice-19     wrappers and write register in an 8.2 um strip
slice-20     slice-19 at density 0.86
slice-21     strip of 12.2 um that also holds the inverse shifter
slice-22     slice-19 with 45% of the width east of the posteriors in the
             slab west of the variable store
slice-23     the same with 55%
slice-24     the same with 60%
slice-25     strip that also holds the priors' wrappers
slice-26     a 3.2 um strip outside the hold-buffer room
slice-27     slice-19 with the barred cells set before the floorplan step's
             repair, which had put in about 2,000 xp cells
slice-28     slice-27 with a 6.2 um strip, the current state, picture in
             ``pictures/slice-28.png``
slice-29     first clock tree, with both corners and repair after it, memory
             clock pins on the nearest leaf nets (``slice-29.rst``)
slice-30     SLVT tree buffers, a clock buffer for each memory, hold buffers
             up to 40% of the instances and slew repaired after them, the
             current state; the global route finds no access to 6,158
             memory pins (``slice-31.rst``)
slice-31     as slice-30 on a floorplan changed in the build folder alone,
             with the memories on the M4 tracks and the core one row taller,
             up to slice-38 (``slice-31.rst``)
slice-32     the memories' power grid at a halo of 0
slice-33     delay cells freed for the hold repair after the tree
slice-34     regions for the check banks' wrappers beside their pins
slice-35     memory pin edges on one phase of the M3 and M5 tracks
slice-36     gaps of 0.08 um in the regfile stacks, 0.048 um between the
             priors
slice-37     0.096 um between the priors, the first routed slice, picture in
             ``pictures/slice-37.png``
slice-38     memory clock buffers fed one tree level higher
slice-39     the floorplan of slice-37 written by ``floorplan.py``, with the
             width taken from the taller core (``slice-39.rst``)
slice-40     width and variable store from the drawn height, the memories
             where slice-37 had them, the current state, picture in
             ``pictures/slice-40.png``
decoder-1    first decoder run, stopped in the power grid (``decoder-1.rst``)
decoder-2    flops swapped to their scan twins but not stitched, views of slice-3
decoder-3    new decoder netlist, views of slice-4
decoder-4    newer decoder netlist, views of slice-7
decoder-5    chains stitched, views of slice-8 as up to decoder-10
             (``decoder-6.rst``)
decoder-6    core chains from the north edge to the south edge
decoder-7    AXI, load FIFO, clocking and syndrome buffer fenced into the north
             strip (``decoder-8.rst``)
decoder-8    AXI, load FIFO and clocking fenced
decoder-9    an empty fence
decoder-10   fence taken out again, same result as decoder-6
decoder-11   views of slice-9
decoder-12   views of slice-10, current decoder netlist, picture in
             ``pictures/decoder-12.png``
decoder-13   registered AXI outputs and correction credits, views of slice-10
             as up to decoder-15 (``decoder-13.rst``)
decoder-14   syndrome input register, correction output stage, registered
             iteration limit
decoder-15   capture into an empty C1 register only, picture in
             ``pictures/decoder-15.png``
decoder-16   setup repair after legalization and the barred cells set before
             the floorplan, as on the slice since slice-28, with the slice of
             slice-28 (``decoder-16.rst``), picture in
             ``pictures/decoder-16.png``
decoder-17   merge network in regions, C1 and C4 beside each row, C2 and C3 in
             one centre region (``decoder-17.rst``)
decoder-18   row merge logic beside its row, centre across the spine
decoder-19   the centre split into one region for each lane group
decoder-20   lane group centres sized by their cells at 50% fill
decoder-21   the same at 35% fill, the current state, picture in
             ``pictures/decoder-21.png``
decoder-22   decoder-21 with the outer rows' C2 and row merge logic left free
decoder-23   decoder-21 with regions of the suggested type, same result
decoder-24   decoder-21 at 28% fill, SLVT share of 21.6% after the repair
slice-41     scan output buffers, the tie net renamed, M5 straps at 2.7 um;
             the whole sign-off passed but for a bench race and the record,
             and the slice finished at 67% (``slice-42.rst``)
slice-42     outline sized for 62% when finished, 134.3 x 272.4 um,
             ``SIGNOFF PASS`` (``slice-42.rst``)
slice-43     port budgets by interface, ``lmin_`` outputs at 515 ps; the
             closing state (``decoder-37.rst``)
decoder-25   the new merge loop (row merge into C1, lift on a credit), views
             of slice-40, placement and a trial global route only
decoder-26   first clock tree at the top, with slice-41's finished views; the
             global route found no access to 10,522 slice pins, which stood
             off the M4 and M6 tracks (``decoder-26.rst``)
decoder-27   slices on a 0.192 um grid; global route after the tree
decoder-28   broadcast enable registered beside each gate, centre lanes in
             regions, views of slice-42
decoder-29   the PLL on the M5 tracks, its ring open to wires; the detailed
             route left 4,021 violations and unrouted nets
decoder-30   no crosstalk buffering into the slices, hold at the global route
             padded only beyond 40 ps; routed with no violation
             (``decoder-30.rst``)
decoder-31   load path word register (first form), timing ECO after the
             route
decoder-32   load path word register as committed, core clock mux kept from
             repairs, ECO passes on func and shift (``decoder-30.rst``)
decoder-33   10 ps of setup margin in the ECO; whole sign-off, every check
             passed but the static drop (``decoder-30.rst``)
decoder-34   the synd_ready register in a region beside its pin; -88.8 ps
             after the ECO on its D input, dropped (``decoder-30.rst``)
decoder-35   40 ps of setup margin in the ECO, flat timing met; the current
             state (``decoder-30.rst``)
decoder-36   M8 and M9 at a 12.5 um pitch; the drop at the slices' pins
             falls by a third, +1.3 ps after the ECO, not signed off
             (``decoder-30.rst``)
decoder-37   streams timed from the forwarded clocks' pins in func mode, M7
             pairs centred on the slices' feed points; synd_ready -34.2 ps
             after the ECO (``decoder-37.rst``)
decoder-38   on slice-43, stream capture registers behind two BUFx2; the
             shift pass's hold repair broke func setup (``decoder-37.rst``)
decoder-39   streams timed from the pins in every mode; +42.6 ps after the
             ECO, timing and drop checks of sign-off run (``decoder-37.rst``)
decoder-40   BUFx4 chain, uncertainty on the forwarded clocks; the shift
             pass padded 2,361 endpoints, -65.6 ps (``decoder-37.rst``)
decoder-41   the shift pass repairs only real misses; +42.2 ps, the
             closing state of decoder-42 (``decoder-37.rst``)
slice-44     every budget at 60% but the ``lmin_`` outputs; 9 pins over the
             slew limit in sign-off (``decoder-43.rst``)
slice-45     slew and load repair with 20% margin; hold missed by 1.8 ps on
             three ``ld_data`` inputs in sign-off (``decoder-43.rst``)
slice-46     timing ECO on the routed slice; sign-off's timing checks pass
             (``decoder-43.rst``)
decoder-43   stream pins over the spine, stream registers in regions under
             them, no delayed capture registers (``decoder-43.rst``)
decoder-44   row lanes of the outer rows beside their row; ``synd_ready``
             -204.5 ps after the route (``decoder-43.rst``)
decoder-45   the window state under the syndrome pins; insertion 671.5 ps
             from the lift gates in the row regions (``decoder-43.rst``)
decoder-46   lift gates out of the row regions; every budget met, insertion
             652.5 ps (``decoder-43.rst``)
decoder-47   the middle row's lanes in the centre's region; 286 violations
             after the detailed route, dropped (``decoder-43.rst``)
decoder-48   decoder-46's state on slice-46; insertion 656.2 ps, ``hd_``
             outputs 454.7 ps (``decoder-43.rst``)
decoder-49   the rows' lift gates in the centre regions; the tree's latency
             rose from 604.0 to 638.8 ps, stopped (``decoder-43.rst``)
slice-47     the closing run's slice, from a clean checkout of commit
             20f40aa; the same layout as slice-46, ``SIGNOFF PASS``
             (``decoder-43.rst``)
decoder-50   the closing run's top on slice-47; the same layout as
             decoder-48 (``decoder-43.rst``)
decoder-51   decoder-50 with the top's clock routed on M5 to M7; insertion
             651.6 ps, every budget met; made beside the closing run and not
             committed (``decoder-43.rst``)
slice-48     the ``hd_`` outputs at 480 ps (``decoder-52.rst``)
decoder-52   the test clock mux in SLVT, on slice-48; insertion 648.3 ps,
             ``scan_`` outputs 450.7 ps (``decoder-52.rst``)
decoder-53   decoder-52 with the tree's nets at double width on M5 to M7;
             insertion 668.0 ps, not committed (``decoder-52.rst``)
decoder-54   decoder-52 with the layout tool's tree repair; no change,
             stopped (``decoder-52.rst``)
decoder-55   decoder-52 with a skew limit for the tree builder; no change,
             stopped (``decoder-52.rst``)
slice-49     the closing run's slice, from a clean checkout of commit
             4376f87; the same layout as slice-48, ``SIGNOFF PASS``
             (``decoder-52.rst``)
decoder-56   the closing run's top; the same layout as decoder-52, flat
             hold -0.2 ps on a scan input in the test modes, sign-off
             stopped (``decoder-52.rst``)
decoder-57   decoder-56 with the scan input pass of the ECO (commit
             327e78c); sign-off fails port skew only, 41.9 ps against
             37.0 ps (``decoder-52.rst``)
decoder-58   decoder-57 with the SLVT mux taken back; 8 violations after the
             detailed route, stopped (``decoder-52.rst``)
decoder-59   the clock ECO on decoder-57's routed database, then the timing
             ECO; insertion 621.7 ps, port registers within 24 ps of the
             mean (``decoder-59.rst``)
decoder-60   the top rebuilt with the scan stitch at the slices' pins and
             the clock ECO in the flow; flat timing passes, 105.6 ps of
             clock slew behind the ECO's ``BUFx2`` (``decoder-59.rst``)
decoder-61   decoder-60 with a ``BUFx4f`` as the ECO's delay cell; the
             closing run's top of release 1.0 (``decoder-59.rst``)
slice-50     the edge-table admission in the RTL (commit 8151a5a); clock
             slew 75.2 ps at the typical corner on one pin and a die two
             sites wider than the frozen outline, sign-off fails
             (``slice-50.rst``)
decoder-62   the top on slice-50's views; flat insertion 693.0 ps after the
             clock ECO took out a trunk repeater (``slice-50.rst``)
slice-51     the frozen core width and the clock slew ECO, from a clean
             checkout of commit fbc794d; ``SIGNOFF PASS``, rebuilt
             identically at commit 8032790 (``slice-50.rst``)
decoder-63   the top on slice-51's views; flat insertion 627.8 ps, sign-off
             fails a crossing through the scan stitch (``slice-50.rst``)
decoder-64   the stitch that keeps a synchronizer's first stage ahead of a
             flop (commit 8032790); the closing run's top (``slice-50.rst``)
slice-52     the closing run's slice, from a clean checkout of commit
             de79d83 by one uninterrupted ``make signoff``; the same layout
             as slice-51, ``SIGNOFF PASS`` (``decoder-65.rst``)
decoder-65   the closing run's top, in the same run; the same routed DEF as
             decoder-64, 50 router violations before the ECOs and none
             after them (``decoder-65.rst``)
slice-53     both levels rebuilt from commit af5e270 for the release runs;
             the same final DEF as slice-52 (``decoder-65.rst``)
decoder-66   the top of that rebuild; the same routed DEF as decoder-65
             (``decoder-65.rst``)
===========  ==================================================================

The slice's overflow is nearly all horizontal and on M6, where M6 is the
only horizontal layer that crosses the regfiles. Up to slice-12 it sat over
check bank 1 and the variable store, where M6 ran at 80 to 95% of its free
tracks against the plan's 60%. From slice-13 the check banks stand west of
the posteriors, and on slice-28 the columns run at 45% (check bank 1), 67%
(posteriors) and 61% (variable store), with bands of 10 um up to 79%
(``slice-28.rst``). The router still finds free tracks for every edge, so
detailed routing may close, but the crossings remain the slice's main
layout risk.

decoder-11 differs from decoder-10 only in the slice's views, yet its TNS
doubled, with the worst path now from ``corr_ready``. The top's figures move
this much with any small change, so they show where the long paths are
rather than how close the top is.

Up to slice-28 no run went past placement, so nothing was read after a
clock tree, hold repair or detailed routing. On the placed databases of
slice-8 and decoder-10 the power grid check finds every shape of VDD and
VSS (and VDDA and VSSA at the top) connected. ``signoff run --early`` on slice-10's
DEF passed everything it judges (lock, the tap rule, exceptions,
constrained and sdc), and so did the same run on slice-28's. On slice-8's
DEF the same run had failed only the sdc items, for port budgets that
``signoff/slice.toml`` gave later. Nothing else of signoff was run, and
the decoder was not run early.
