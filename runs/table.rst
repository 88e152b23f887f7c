Runs
====

Slack is setup at the slow corner with ideal clocks. Area is cells, taps and macros. Hold, overflow and
DRC are not measured before the clock tree and routing. The areas of release 1.3's final rows are the cell
mix check's ``placed_area_um2`` on the release's final databases (run ``release-1.3-memory``), with the eight
slices counted as macros at the top.

=========================== ============== ========= ========= ===== ======== === ========== ==================
Run                         Stage          WNS (ps)  TNS (ps)  Hold  Overflow DRC Area (um2) Note
=========================== ============== ========= ========= ===== ======== === ========== ==================
slice-base-place-1          placed         -2.0      -18.8     --    --       --  5,996      scan_en chain
slice-base-place-2          placed         +135.9    0         --    --       --  5,996      scan_en held low
top-base-pdn-1              power grid     --        --        --    --       --  --         PDN-0179
top-base-pdn-2              power grid     --        --        --    --       --  --         row 0 VSS open
top-base-pdn-3              power grid     --        --        --    --       --  --         passed
slice-base-place-3          placed         +130.1    0         --    --       --  5,756      RTL 73d0087
top-base-place-1            placed         +54.1     0         --    --       --  112,780    RTL 73d0087
slice-base-cts-6            clock tree     +27.7     0         +4.1  --       --  5,965      propagated
slice-base-groute-1         global route   +12.4     0         +1.7  0        --  5,976      estimated RC
slice-base-route-1          detailed route +45.3     0         -7.0  0        0   5,976      sign-off STA
slice-base-eco-1            ECO, route     +37.7     0         +2.1  0        0   5,983      patches lost
slice-base-eco-2            ECO, route     +35.0     0         +2.1  0        0   5,983      8 slew pins
top-base-pdn-4              power grid     --        --        --    --       --  --         M9 pins only
top-base-place-2            placed         +56.1     0         --    --       --  112,764    track grid
top-base-place-3            placed         +9.1      0         --    --       --  112,905    soft blockage
top-base-cts-1              clock tree     +13.7     0         -0.9  --       --  113,407    trial, one root
top-base-cts-2              clock tree     +2.4      0         +2.9  --       --  113,239    trial, 13 bins
top-base-cts-3              clock tree     -122.5    -10,474   +2.6  --       --  113,410    trial, test_mode
top-base-place-4            placed         +77.9     0         --    --       --  112,783    routed slice views
top-base-cts-4              clock tree     +8.8      0         +3.1  --       --  113,206    routed slice views
top-base-cts-5              clock tree     --        --        --    --       --  --         repair_clock_nets
top-base-groute-1           global route   --        --        --    --       --  --         DRT-0073
top-base-groute-2           global route   --        --        --    8,650    --  --         trial, M6 over slices
top-base-groute-3           global route   --        --        --    73,286   --  --         blockage, reverted
top-base-groute-4           global route   --        --        --    69,301   --  --         placed, blockage
top-base-groute-5           global route   --        --        --    25,722   --  --         placed, no blockage
top-base-flat-1             flat timing    --        --        --    --       --  --         no final views
top-base-flat-2             flat timing    -120.2    --        -18.8 --       --  --         trial views
slice-base-eco-3            slew ECO       +40.4     0         +2.3  0        0   5,987      flavour swaps
slice-b-place-1             placed         +135.3    0         --    --       --  5,763      revision B
top-base-groute-7           global route   +64.6     0         --    10,824   --  --         column-paired OR
top-base-groute-8           global route   --        --        --    --       --  --         2-cut drops, GRT-0229
top-base-groute-9           global route   --        --        --    --       --  --         4-cut drops, GRT-0229
top-base-groute-10          global route   +64.6     0         --    5,462    --  --         3-cut drops
top-base-groute-11          global route   --        --        --    --       --  --         -ongrid, GRT-0229
top-base-groute-12          global route   +85.4     0         --    109      --  --         35 um strip
top-base-groute-13          global route   +61.9     0         --    34       --  --         45 um strip
top-base-cts-6              clock tree     --        --        --    --       --  --         balance, 0.7 pad
top-base-cts-7              clock tree     --        --        --    --       --  --         test_mode, hold -471
top-base-cts-8              clock tree     --        --        --    --       --  --         balance, one pad
top-base-cts-9              clock tree     +3.3      0         +13.5 --       --  --         status flop clone
top-base-cts-10             clock tree     +3.1      0         +13.5 --       --  --         3 tiers, 15 ps hold
top-base-place-5            placed         +89.5     0         --    --       --  --         40 um strip
top-base-cts-11             clock tree     +12.1     0         +8.3  --       --  113,423    10 ps hold margin
top-base-groute-14          global route   +0.7      0         +0.8  0        --  113,447    estimated RC
slice-base-make-1           final          +25.6     0         +6.0  0        0   5,966      electrical: 9 pins
slice-base-make-2           final          +19.8     0         +6.0  0        0   5,966      SIGNOFF PASS
top-base-place-6            placed         +101.2    0         --    --       --  --         make, new slice views
top-base-cts-12             clock tree     +10.6     0         +8.2  --       --  --         make
top-base-groute-15          global route   +4.6      0         -1.6  0        --  --         make
top-base-route-1            detailed route -2.7      -2.7      -11.0 0        0   --         extracted, 80 min
top-base-final-1            final          -2.7      -2.7      -21.4 0        0   --         swaps; sign-off hold
slice-eco-incr-1            ECO, route     --        --        --    --       --  --         DRT-1231, not kept
top-base-scan-1             placed         -17.0     -17.0     --    --       --  112,811    chains after slice 7
top-base-scan-2             placed         +24.4     0         --    --       --  --         U reversed to port
top-base-scan-3             placed         +0.5      0         --    --       --  112,808    nearest corner
slice-base-make-3           global route   +75.6     0         +2.3  0        --  6,107      50% outline
slice-base-make-3           ECO            --        --        --    20       --  --         GRT-0116, stopped
slice-base-make-4           ECO, route     +42.4     0         -8.5  --       0   --         fresh global route
slice-base-eco-5            ECO, route     +58.9     0         +7.3  0        0   6,116      guides kept
slice-base-eco-7            ECO, route     +60.9     0         -21.4 0        0   --         RAM clock buffered
slice-b-make-1              global route   --        --        --    1,097    --  --         107.3 um core
slice-b-make-2              global route   --        --        --    1,009    --  --         pending raised
slice-b-make-3              global route   --        --        --    70       --  --         15% kept back
slice-b-make-4              detailed route --        --        --    0        --  --         2,813 left, stopped
slice-b-make-5              global route   --        --        --    1,469    --  --         7 um lanes
slice-b-make-6              detailed route +16.3     0         +8.1  0        2   --         buffer north-west
slice-b-make-7              detailed route +20.7     0         +8.0  0        2   --         keep-out, removed
top-base-make-1             clock tree     -122.8    -458.7    -7.8  --       --  --         scan_in at 588 ps
top-base-make-2             global route   -19.0     -805.8    +8.4  0        --  104,723    503 um outline
top-base-make-2             detailed route -28.8     -997.9    -2.1  0        0   --         extracted
top-eco-swap-1              flavour swaps  +11.8     0         +1.6  --       0   --         eco-3 copy, 74 cells
top-trial-cts-1             clock tree     -2.6      -8.4      +4.6  --       --  --         first buffer at tap
top-trial-groute-1          global route   -21.4     -1,432.9  +9.9  0        --  --         trial, 4 threads
slice-base-make-5           detailed route --        --        --    0        1   --         hung, stopped
slice-rr-1                  reroute 2 nets --        --        --    --       6   --         stopped
slice-b-make-8              global route   +16.3     0         +8.1  0        --  --         8 threads
slice-b-make-9              final          +48.9     0         +7.0  0        2   --         ECO at bd3c358
slice-base-make-6           final          +22.7     0         +8.1  0        0   --         4 slew pins
slice-base-make-7           final          --        --        --    --       1   --         short to VSS
slice-mend-1                mend, in place --        --        --    --       1   --         stopped
slice-base-make-8           final          +12.5     0         +8.0  0        0   --         SIGNOFF PASS
slice-b-make-10             final          +10.5     0         +2.8  0        0   --         SIGNOFF PASS
top-base-make-3             global route   -8.8      -181.6    +10.1 0        --  --         slice-base-make-8
top-base-make-3             detailed route -20.7     -582.3    -6.9  0        0   --         extracted
top-b-make-1                global route   -18.5     -57.3     +10.0 0        --  --         slice-b-make-10
top-b-make-1                detailed route -5.0      -6.3      -8.2  0        0   --         ECO stopped
top-base-make-3             final          +19.7     0         +4.0  0        0   --         signoff, stale row
top-base-make-4             tree           +8.4      0         +4.2  --       --  --         ring_clk path
top-base-make-4             global route   -15.2     -440.7    +10.0 0        --  --         3addd59
top-base-make-4             detailed route -23.3     -595.4    -0.8  0        0   --         extracted
top-base-make-4             final          +12.7     0         -0.0  0        0   --         signoff hold miss
top-base-make-4             hold stage     +15.2     0         +0.3  0        0   --         SIGNOFF PASS
top-b-inc-1                 ECO, route     --        --        --    --       --  --         crash, patches
top-b-inc-2                 ECO, route     --        --        --    --       --  --         DRT-1231
top-b-inc-3                 ECO, route     --        --        --    --       --  --         DRT-1231
top-base-norr-1             mending        --        --        --    --       --  --         DRT-1231
top-b-norr-1                mending        --        --        --    --       --  --         DRT-1231
top-b-make-3                tree           +3.5      0         -31.7 --       --  --         1 endpoint
top-b-make-3                global route   -2.3      -23.7     +10.0 0        --  --         3addd59
top-b-make-3                detailed route +11.5     0         -1.7  0        0   --         extracted
top-b-make-3                final          +5.1      0         +4.4  0        0   --         SIGNOFF PASS
top-base-make-5             global route   -18.7     -555.1    +8.4  0        --  --         slew margin 40%
top-base-make-5             detailed route -6.8      -60.4     +0.2  0        0   --         0 slew pins
top-base-make-5             final          +24.6     0         +5.2  0        0   --         SIGNOFF PASS
top-b-make-4                global route   -3.1      -17.9     +9.7  0        --  --         slew margin 40%
top-b-make-4                detailed route +10.9     0         -0.9  0        0   --         0 slew pins
top-b-make-4                final          +10.9     0         +5.4  0        0   --         SIGNOFF PASS
slice-base-make-9           global route   --        --        --    5        --  --         GRT-0116, 50 iter.
slice-base-make-9           global route   +69.8     0         +8.0  0        --  --         100 iterations
slice-base-make-9           final          +6.2      0         +8.1  0        0   --         SIGNOFF PASS
release-1.0                 slice, final   +12.5     0         +8.0  0        0   --         SIGNOFF PASS
release-1.0                 B slice, final +10.5     0         +2.8  0        0   --         SIGNOFF PASS
release-1.0                 B top, final   +10.9     0         +5.4  0        0   --         SIGNOFF PASS
release-1.0                 top, final     --        --        --    --       --  --         stopped, 26 passed
release-1.1                 slice, final   +6.2      0         +8.1  0        0   --         SIGNOFF PASS
release-1.1                 B slice, final +10.5     0         +2.3  0        0   --         SIGNOFF PASS
release-1.1                 top, final     +15.6     0         +5.4  0        0   --         SIGNOFF PASS
release-1.1                 B top, final   +15.5     0         -2.3  0        0   --         SIGNOFF FAIL
top-b-ecofix-1              ECO, final     +15.5     0         +4.0  --       --  --         sign-off slack only
top-b-ecofix-2              ECO, final     +10.7     0         +5.0  --       --  --         flat hold +0.5 ps
top-b-trunk-1               global route   -33.9     -914.2    -4.1  0        --  --         split after repair
top-b-trunk-m4              global route   -23.5     -82.2     -0.0  0        --  --         M4 clock, split
top-b-trunk-m6              global route   -17.6     -547.5    -5.4  0        --  --         M6-M7 clock, split
release-1.2                 slice, final   +6.2      0         +8.1  0        0   --         SIGNOFF PASS
release-1.2                 B slice, final +10.5     0         +2.3  0        0   --         SIGNOFF PASS
release-1.2                 top, final     +15.6     0         +5.4  0        0   --         SIGNOFF PASS
release-1.2                 B top, final   +4.9      0         +5.3  0        0   --         SIGNOFF PASS
top-b-split-2               ECO, final     +9.6      0         +4.7  --       --  --         clock check passes
mutants-slice-m2            mutants        --        --        --    --       --  --         M-2 caught
release-1.3                 slice, final   +6.2      0         +8.1  0        0   6,126      SIGNOFF PASS
release-1.3                 B slice, final +10.5     0         +2.3  0        0   6,071      SIGNOFF PASS
release-1.3                 top, final     +15.6     0         +5.4  0        0   104,761    SIGNOFF PASS
release-1.3                 B top, final   +9.6      0         +4.7  0        0   99,381     SIGNOFF PASS
release-1.3-memory          checks, final  --        --        --    --       --  --         peaks, one at a time
scan-clocks-1               scan shift     --        --        --    --       --  --         rewired flop, FAIL
scan-clocks-2               scan shift     --        --        --    --       --  --         own clocks, PASS
release-1.3-vdec_top-base   final          +15.6     0         +5.4  --       0   104,761    levels, run again
release-1.3-vdec_slice-base final          +6.2      0         +8.1  --       0   6,126      recorded, PASS
release-1.3-vdec_slice-b    final          +10.5     0         +2.3  --       0   6,071      recorded, PASS
release-1.3-vdec_top-base   final          +15.6     0         +5.4  --       0   104,761    recorded, PASS
release-1.3-vdec_top-b      final          +9.6      0         +4.7  --       0   99,381     recorded, PASS
eco-mask-base-1             ECO, final     +14.7     0         +5.7  --       0   104,766    SIGNOFF PASS
eco-mask-b-1                ECO, final     +9.6      0         +4.6  --       0   99,385     SIGNOFF PASS
bench-faults-before         bench, RTL     --        --        --    --       --  --         7 of 12 runs fail
bench-faults-after          function, RTL  --        --        --    --       --  --         pass, 29 of 30
release-1.4-slice-b-1       final          --        --        --    --       --  --         tree slew 202 ps
release-1.4-top-base-2      detailed route -32.4     -1,012.3  -6.0  --       0   --         52 slew pins
release-1.4-vdec_slice-base final          +13.3     0         +7.2  --       0   6,029      recorded, PASS
release-1.4-vdec_slice-b    final          +54.8     0         +8.1  --       0   6,038      recorded, PASS
release-1.4-top-base        final, flow    +14.2     0         +4.2  --       0   104,743    tree slew 64.9 ps
release-1.4-vdec_top-base   final          +17.7     0         +4.2  --       0   104,743    FAIL electrical
release-1.4-vdec_top-b      final          +10.4     0         +5.7  --       0   99,409     FAIL electrical
release-1.5-top-base        final, flow    +8.0      0         +5.0  --       0   --         not released
release-1.5-vdec_top-base   final          +9.7      0         +3.1  --       0   --         PASS, superseded
release-1.5-vdec_top-b      final          +8.5      0         +5.2  --       0   --         PASS, superseded
bench-busy-before           bench, RTL     --        --        --    --       --  --         longfields fails
bench-busy-after            function, RTL  --        --        --    --       --  --         pass, 29 of 30
release-1.6-top-base        final, flow    +8.9      0         -0.4  --       0   104,707    whole reroute
release-1.6-top-b           final, flow    +17.6     0         +1.8  --       0   99,429     227 cells to SL
release-1.6-vdec_slice-base final          +13.3     0         +7.2  --       0   6,029      recorded, PASS
release-1.6-vdec_slice-b    final          +54.8     0         +8.1  --       0   6,038      recorded, PASS
release-1.6-vdec_top-base   final          +9.9      0         -0.4  --       0   104,707    FAIL slack, clocks
release-1.6-vdec_top-b      final          +16.6     0         +1.8  --       0   99,429     recorded, PASS
release-1.6-hold-trial      hold stage     +8.9      0         +1.9  --       --  --         leaf buffer to SL
release-1.7-top-base        final, flow    +5.6      0         +4.3  --       0   104,786    tree-pin slew 62.8
release-1.7-top-b           final, flow    +10.4     0         +5.0  --       0   99,429     164 cells to SL
release-1.7-vdec_slice-base final          +13.3     0         +7.2  --       0   6,029      recorded, PASS
release-1.7-vdec_slice-b    final          +54.8     0         +8.1  --       0   6,038      recorded, PASS
release-1.7-vdec_top-base   final          +8.3      0         +4.3  --       0   104,786    recorded, PASS
release-1.7-vdec_top-b      final          +11.6     0         +5.0  --       0   99,429     recorded, PASS
bench-body-credit-before    bench, RTL     --        --        --    --       --  --         longfields fails
bench-body-credit           function, RTL  --        --        --    --       --  --         pass, 29 of 30
release-1.8-try-top-base    global route   -18.2     -865.8    +9.8  --       --  --         tree 266.6, stopped
release-1.8-fix-base        global route   -24.8     -62.8     +9.8  --       --  --         no split at route
release-1.8-vdec_slice-base final          +13.3     0         +7.2  --       0   6,029      recorded, PASS
release-1.8-vdec_slice-b    final          +54.8     0         +8.1  --       0   6,038      recorded, PASS
release-1.8-top-b           final, flow    +17.5     0         +5.6  --       0   --         224 cells to SL
release-1.8-top-base        ECO start      -18.8     -195.0    -5.4  --       0   --         route 272 min
release-1.8-2-slice-base    final          +13.3     0         +7.2  --       0   6,029      recorded, PASS
release-1.8-2-slice-b       final          +54.8     0         +8.1  --       0   6,038      recorded, PASS
release-1.8-2-top-b         final, flow    +17.5     0         +5.6  --       0   --         route 238 min
release-1.8-2-top-base      global route   -24.8     -62.8     +9.8  --       --  --         routing from 19:01
=========================== ============== ========= ========= ===== ======== === ========== ==================
