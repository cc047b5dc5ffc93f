Runs
====

Each row is a run that decided something. Slacks are at the slow corner in
mode func unless the row says otherwise. Placement figures use ideal clocks.
The records beside this file give the paths and the causes, and
``signoff/`` keeps short excerpts of the sign-off reports.

=======  =============  =======================  ========  ======  ========  ========  =====  ============  ==================
commit   level          stage                    WNS (ps)  TNS     hold      overflow  DRC    cell area     record
=======  =============  =======================  ========  ======  ========  ========  =====  ============  ==================
44a5e08  det_tile       placement                +55.6     0       n/a       0         n/a    5,053 µm²     ``sizing.rst``
44a5e08  vaasa_det      placement                +75.7     0       +0.5 ps   n/a       n/a    top only      ``sizing.rst``
44a5e08  det_tile       detailed route           +24.2     0       +6.8 ps   0         0      5,406 µm²     ``det_tile.rst``
44a5e08  det_tile       whole sign-off, 3 fail   pass      0       pass      0         0      n/a           ``det_tile.rst``
9f58e34  det_tile       sign-off rerun (22       +27.7     0       +6.9 ps   0         0      5,373 µm²     ``det_tile.rst``
                        checks)
9ef083e  det_tile       whole sign-off: PASS     +27.7     0       +6.9 ps   0         0      5,373 µm²     ``signoff/det_tile.txt``
9f58e34  vaasa_det      routed, layout D         −0.8      n/a     +5.8 ps   0         0      3,423 µm²     ``vaasa_det.rst``
9f58e34  vaasa_det      whole sign-off           +1.7      0       +6.0 ps   0         0      3,423 µm²     ``vaasa_det.rst``
3717134  vaasa_det      whole sign-off, record   +1.7      0       +6.0 ps   0         0      3,423 µm²     ``signoff/vaasa_det.txt``
9f58e34  both           flat timing              −5.4      −15.9   pass      n/a       n/a    n/a           ``vaasa_det.rst``
e6d5a19  vaasa_det      whole sign-off, record   +21.6     0       +6.2 ps   0         0      2,670 µm²     ``closure.rst``
a32c415  det_tile       make signoff, clean:     +27.7     0       +6.9 ps   0         0      5,373 µm²     ``release-1.0.rst``
                        PASS
a32c415  vaasa_det      make signoff, clean:     +21.6     0       +6.2 ps   0         0      2,670 µm²     ``release-1.0.rst``
                        PASS
a32c415  both           flat timing              +10.8     0       +6.3 ps   n/a       n/a    n/a           ``release-1.0.rst``
2888034  det_tile       release run: PASS        +27.7     0       +6.9 ps   0         0      5,373 µm²     ``signoff/det_tile.txt``
2888034  vaasa_det      release run: PASS        +21.6     0       +6.2 ps   0         0      2,670 µm²     ``signoff/vaasa_det.txt``
2888034  both           flat timing, release     +10.8     0       +6.3 ps   n/a       n/a    n/a           ``release-1.0.rst``
159c8f5  det_tile       whole sign-off, full     +31.7     0       +9.5 ps   0         0      5,570 µm²     ``regfile.rst``
                        read ports
638221f  vaasa_det      whole sign-off, record   +9.1      0       +4.0 ps   0         0      2,662 µm²     ``regfile.rst``
80385f4  det_tile       release 1.1 run: OPEN    +31.7     0       +9.5 ps   0         0      5,570 µm²     ``release-1.1.rst``
                        (die area)
80385f4  vaasa_det      release 1.1 run: OPEN    +9.1      0       +4.0 ps   0         0      2,662 µm²     ``release-1.1.rst``
                        (die area, levels)
80385f4  both           flat timing, release     +5.6      0       +4.8 ps   n/a       n/a    n/a           ``release-1.1.rst``
61d27af  det_tile       release 1.1 sign-off:    +31.7     0       +9.5 ps   0         0      5,570 µm²     ``release-1.1.rst``
                        PASS
61d27af  vaasa_det      release 1.1 sign-off:    +9.1      0       +4.0 ps   0         0      2,662 µm²     ``release-1.1.rst``
                        PASS
61d27af  both           flat timing, sign-off    +5.6      0       +4.8 ps   n/a       n/a    n/a           ``release-1.1.rst``
8c41a1d  vaasa_det      sign-off, slack,          +9.9      0       +6.1 ps   n/a       n/a    n/a           ``address.rst``
                        electrical, clocks
f0224b0  det_tile       release 1.2 run: PASS    +26.8     0       +8.4 ps   0         0      5,586 µm²     ``release-1.2.rst``
f0224b0  vaasa_det      release 1.2 run: PASS    +9.9      0       +6.1 ps   0         0      2,710 µm²     ``release-1.2.rst``
f0224b0  both           flat timing, release     +7.8      0       +7.3 ps   n/a       n/a    n/a           ``release-1.2.rst``
e96a9cf  vaasa_det      sign-off timing, fixed    +9.2      0       +4.1 ps   n/a       n/a    n/a           ``pins.rst``
                        pins
dfe2b4c  both           flat timing, SRAM taps   +2.8      0       +8.2 ps   n/a       n/a    n/a           ``pins.rst``
                        off the tiles' nets
c7e6ad9  vaasa_det      sign-off timing, port    +24.1     0       +5.8 ps   n/a       n/a    n/a           ``pins.rst``
                        hold trim
c7e6ad9  both           flat timing, port trim   +17.6     0       +8.0 ps   n/a       n/a    n/a           ``pins.rst``
c7e6ad9  vaasa_det      whole sign-off: record   +24.1     0       +5.8 ps   0         0      2,696 µm²     ``pins.rst``
                        fails (old figures)
cc77895  det_tile       release 1.3 run: PASS    +26.8     0       +8.4 ps   0         0      5,586 µm²     ``release-1.3.rst``
cc77895  vaasa_det      release 1.3 run: PASS    +24.1     0       +5.8 ps   0         0      2,696 µm²     ``release-1.3.rst``
cc77895  both           flat timing, release     +17.6     0       +8.0 ps   n/a       n/a    n/a           ``release-1.3.rst``
2552802  vaasa_det_eco  whole sign-off, record   +22.2     0       +5.4 ps   0         0      2,697 µm²     ``eco.rst``
f964707  det_tile       release 1.4 run: PASS    +26.8     0       +8.4 ps   0         0      5,586 µm²     ``release-1.4.rst``
f964707  vaasa_det      release 1.4 run, 1.3     +24.1     0       +5.8 ps   0         0      2,696 µm²     ``release-1.4.rst``
                        top: PASS
f964707  vaasa_det_eco  release 1.4 run: PASS    +22.2     0       +5.4 ps   0         0      2,697 µm²     ``release-1.4.rst``
f964707  both           flat timing, release,    +17.6     0       +8.0 ps   n/a       n/a    n/a           ``release-1.4.rst``
                        both tops
fd475bf  det_tile       power recovery stage,    +10.7     0       +8.2 ps   n/a       0      5,574 µm²     ``recover.rst``
                        sign-off slack,
                        electrical, clocks
eb6427f  det_tile       power on the workload,   n/a       n/a     n/a       n/a       n/a    5,621 µm²     ``power.rst``
                        release 1.4: 14.752 mW
33b7e55  det_tile       clock tree D, sign-off   +29.4     0       +7.5 ps   n/a       n/a    5,552 µm²     ``power.rst``
                        timing: 14.190 mW
33b7e55  both           flat timing, tree D      +13.3     0       +7.3 ps   n/a       n/a    n/a           ``power.rst``
6ef6e59  det_tile       activity weights on a    +26.4     0       +8.0 ps   n/a       0      n/a           ``wire.rst``
                        scratch tile: 14.242 mW
eaa4469  det_tile       tree D and recovery (J)  +4.9      0       +8.2 ps   n/a       0      5,524 µm²     ``power.rst``
                        in the flow: 14.142 mW
eaa4469  both           flat timing, J           +4.9      0       +3.2 ps   n/a       n/a    n/a           ``power.rst``
eaa4469  vaasa_det_eco  sign-off timing on J's    +0.07     0       +6.2 ps   n/a       n/a    n/a           ``top.rst``
                        tile
130e660  vaasa_det      sign-off timing, input   +20.0     0       +6.1 ps   n/a       n/a    n/a           ``top.rst``
                        port flavours
130e660  vaasa_det_eco  sign-off timing, input   +16.9     0       +6.1 ps   n/a       n/a    n/a           ``top.rst``
                        port flavours
130e660  both           flat timing, input port  +4.9      0       +2.8 ps   n/a       n/a    n/a           ``top.rst``
                        flavours
f1a54b3  det_tile       release 1.5 run: OPEN    +12.1     0       +7.4 ps   0         0      5,490 µm²     ``release-1.5.rst``
                        (power goal)
f1a54b3  vaasa_det      release 1.5 run: OPEN    +20.0     0       +6.1 ps   0         0      2,777 µm²     ``release-1.5.rst``
                        (levels)
f1a54b3  vaasa_det_eco  release 1.5 run: OPEN    +16.9     0       +6.1 ps   0         0      2,777 µm²     ``release-1.5.rst``
                        (levels)
f1a54b3  both           flat timing, release,    +4.9      0       +2.8 ps   n/a       n/a    n/a           ``release-1.5.rst``
                        both tops
4b87cdf  det_tile       current flow, sign-off   +12.8     0       +7.8 ps   n/a       n/a    5,518 µm²     ``power.rst``
                        timing: 14.114 mW
4b87cdf  det_tile       slack for power S1,      +11.4     0       +8.0 ps   n/a       n/a    5,455 µm²     ``power.rst``
                        sign-off timing:
                        13.873 mW
4b87cdf  vaasa_det      top on S1's tile, flow   −5.6      −35.0   +5.5 ps   n/a       n/a    n/a           ``power.rst``
                        gate and balance fail
4b87cdf  both           flat timing, S1          +3.6      0       +5.1 ps   n/a       n/a    n/a           ``power.rst``
b8de1de  vaasa_det      top tree built to the    +6.1      0       +5.1 ps   0         0      top only      ``clock.rst``
                        tile budget, routed
b8de1de  both           flat timing; balance     +6.5      0       +4.7 ps   n/a       n/a    n/a           ``clock.rst``
                        check passes
9e94618  vaasa_det      sign-off slack, clocks,  +4.7      0       +2.7 ps   n/a       n/a    n/a           ``clock.rst``
                        electrical, sdc,
                        parasitics
d318a6d  vaasa_det      top on the recovery-by-  −1.8      −7.4    +6.4 ps   0         0      top only      ``clock.rst``
                        part tile
0c0b936  det_tile       pin registers gated,     +10.0     0       +7.6 ps   n/a       n/a    5,501 µm²     ``gates.rst``
                        stage in two cells;
                        sign-off slack,
                        13.986 mW
0c0b936  vaasa_det      top on the gated tile,   −1.5      n/a     +4.3 ps   n/a       n/a    n/a           ``gates.rst``
                        trim of b8de1de
5bfbb10  vaasa_det      group trim, sign-off     +6.3      0       +3.4 ps   n/a       n/a    n/a           ``gates.rst``
                        slack; balance passes
5bfbb10  both           flat timing              +3.4      0       +3.1 ps   n/a       n/a    n/a           ``gates.rst``
5dd793f  vaasa_det      first release 1.6 run:   +6.3      0       +3.4 ps   0         0      2,712 µm²     ``release.rst``
                        FAIL (record, power)
aa4bcdb  det_tile       release 1.6 run: OPEN    +10.0     0       +7.6 ps   0         0      5,501 µm²     ``release.rst``
                        (power goal)
aa4bcdb  vaasa_det      release 1.6 run: OPEN    +6.3      0       +3.4 ps   0         0      2,712 µm²     ``release.rst``
                        (levels)
aa4bcdb  vaasa_det_eco  release 1.6 run: OPEN    +6.3      0       +3.4 ps   0         0      2,713 µm²     ``release.rst``
                        (levels)
aa4bcdb  both           flat timing, release     +3.4      0       +3.1 ps   n/a       n/a    n/a           ``release.rst``
827a75f  det_tile       release 1.6 release      +10.0     0       +7.6 ps   0         0      5,501 µm²     ``release.rst``
                        run: OPEN (power goal)
827a75f  vaasa_det      release 1.6 release      +6.3      0       +3.4 ps   0         0      2,712 µm²     ``release.rst``
                        run: OPEN (levels)
827a75f  vaasa_det_eco  release 1.6 release      +6.3      0       +3.4 ps   0         0      2,713 µm²     ``release.rst``
                        run: OPEN (levels);
                        hand-off 11 of 11
827a75f  both           flat timing, release     +3.4      0       +3.1 ps   n/a       n/a    n/a           ``release.rst``
=======  =============  =======================  ========  ======  ========  ========  =====  ============  ==================

The release rows' hold column is the worst over both modes and all
corners: the tile's at SS, the top's and the flat run's at FF.
