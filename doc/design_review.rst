Design review
=============

The plan was reviewed before any design work, from the requirements and
the plan alone: concrete cases were worked through it, and each fault that
a case could show was reported. A second reading of the plan added cases
13 to 17. Case 18 was found in the release 1.0 RTL, where the lane read
ports at L = 2 and 4 did not span all 32 entries as the architecture fixes
them; its fix is the RTL change of release 1.1. Case 19 was found in
release 1.1's tile netlist, where scan could not reach most legs of the
lane read trees; its fix is the RTL change of release 1.2. Case 20 was
found in the hand-off of release 1.2, whose top pins moved between
releases; its fix is the fixed pin plan of release 1.3. Cases 21 to 23
come from a reading of the plan for release 1.4, the τ floor made as an ECO
on release 1.3's routed top. Cases 24 to 28 come from a reading of
release 1.4 and of the plan for release 1.5, the tile's power recovery.
Case 29 was found in the top rebuilt on release 1.5's tile. Cases 30 to 38
come from a reading of release 1.5 and of the plan for release 1.6, the
clock latency by budget.
The table keeps each finding, the fix that is
now in the specification, and the test or run that covers it. Bench runs are named by
their plusargs, as in the verification plan.

===  ==========================================================  ========  ==============================================================  ==================================================
#    failing case                                                severity  fix                                                             covered by
===  ==========================================================  ========  ==============================================================  ==================================================
1    no y for the first group after reset or after a gap          high      the y load is a job of its own, started when the set is         bench ``test=workload`` (first group after reset),
                                                                            complete and the held group has finished its last R pass, or    ``test=gaps`` (gap of thousands of cycles)
                                                                            at once when no group is held; a group's first pass waits
                                                                            for its load
2    the z write-back cannot empty the accumulators at L = 4     high      accumulators start from x̂(k) on row 0, and ⌈16/L⌉ idle          bench ``test=workload`` (every layer against the
                                                                            cycles follow every Z pass                                      model), tile assertion on accumulator reuse
3    iteration 1 inherits the previous group's x̂, c and τ        high      the pass command carries the iteration, and iteration 1 takes   bench ``test=workload`` (six groups with
                                                                            zero for x̂ and c·r_prev and the bank's initial τ                different data), four-state reset run
4    L = 3 excluded from the accepted range                       high      H is swept as one stream of 1,024 entries, L a cycle, with      ``tests/run_lanes`` at L = 2 and 3, cell counts in
                                                                            the L = 3 slices crossing rows                                   runs/ at L = 2, 3 and 4
5    a configuration bank released before its last soft word      high      the last denoiser job copies τ and the tag into the slot's      bench ``test=backpressure``
                                                                            result registers
6    a group starts on a stale or partly written bank             high      packets update a full staging copy, the observation packet      bench ``test=config``
                                                                            commits it, the first pass waits for the bank write
7    the Z accumulator overflows 32 bits                          high      every accumulator add saturates, in the model too              bench ``test=fullscale``
8    a synchronous reset misses banks behind a shut clock gate    high      every clock gate's enable includes its unit's reset             bench ``test=reset_mid``, four-state reset run
9    ports accept transfers while the logic behind them is in     high      port registers take the reset one stage early and are           bench ``test=reset_mid``, ``test=reset_start``
     reset                                                                  released after every unit behind them
10   the tile was sized from its area before scan and growth      high      outline sized for about 5,750 µm² after routing, corrected      placement runs in runs/ (utilization)
                                                                            from the first placement
11   the observation sets do not fit west of column 0             high      the sets sit between the residual pairs of columns 0 and 1      top floorplan check (overlap and legality)
12   one feed point per bump overstates the top's drop            medium    each bump is fed at points across its pad on M9                 IR analysis at the first floorplan of each level
13   a group waiting for H has its y and configuration            high      a y load starts only after the held group's last R pass, and    bench ``test=gaps`` (H late after reset)
     overwritten by later groups                                            a bank is rewritten only after its group's last denoiser job
14   the top IR analysis leaves out the tiles' current            high      each tile instance carries its workload power in the top's     top IR analysis at the floorplan, sign-off ir
                                                                            IR analysis, and a run without one fails
15   a configuration packet changes a copy already committed      high      the parser takes no header from a commit until the copy is      bench ``test=config``
                                                                            written into its bank
16   the y load writes a residual word in the cycle in which a    high      a load write that meets a read of the same word waits one      bench ``test=collision`` (the y load of group 2
     Z pass reads it                                                        cycle                                                          starts with the Z(B) pass of iteration 4),
                                                                                                                                           checker ``y_read_collision``
17   after a reset in mid-matrix, later H stays misaligned        medium    both sources must restart at the first word of a matrix and     bench ``test=reset_start`` (mid-matrix and
                                                                            of a packet after a reset, as the specification states          mid-packet resets)
18   lane port 1 at L = 4 addressed with entry 4 returns          high      every read port, the lanes' included, selects among all 32      unit-level run ``tests/run_regfile`` at L = 2, 3
     entry 5, because the port decoded only the lane's own                  entries at every L, and synthesis keeps the register file       and 4 (lane ports given addresses outside their
     layers                                                                 sealed so that the sequencer's constant address bits do not     layers), assertion ``lane_read`` at every address,
                                                                            cut the trees                                                   register-file cell count in runs/
19   on release 1.1's tile netlist no scan load can put address   medium    every read port has a 5-bit address register of its own at      scan capture run ``tests/run_scan_capture`` on the
     4 on lane port 1, because the lanes shared one address                 every L, on a scan chain, loaded by the sequencer with the      routed tile, a step of ``make signoff`` (each lane
     register and bits 1:0 of lane 1's address were tied to 01,             address it gave before                                          port loads every entry from addresses outside its
     so three quarters of each lane tree's legs were                                                                                        lane's layers)
     untestable under stuck-at test
20   an SoC route drawn to obs_data[17] on release 1.1's LEF     high      every top pin is placed by name at a place computed from the    ``make pins-vaasa_det`` in the floorplan step of
     misses the pin on release 1.2's, because the pin placer                floorplan, each bus in bit order on consecutive tracks, the     ``make signoff`` and in CI (every pin of the routed
     put the west and east pins afresh in each run (up to                   port registers at their pins, and the integration notes list   top against the notes, a copy with one pin a track
     9.8 um apart); the first hand-off of release 1.2 failed                every pin; a later move needs a written reason                  away must fail, registers within 15 um of their
     on the stale pin table                                                                                                                 pins), hand-off readback against the LEF
21   τ₅ = 0 is the reset default, so group 0 of the case         high      the patch in eco/ changes the collector and the model, make     ``make eco-midreset``: midreset on release 1.3's
     midreset sends τ = 0 in all 256 words; with the model                  regenerates every case from the patched model into its build   RTL against the regenerated cases fails on exactly
     changed in the checkout the frozen level's runs fail, with             copy, and the ECO's design file points the bench there; the    256 words and passes on the patched RTL; the
     it unchanged the ECO's runs fail                                       committed cases stay release 1.3's                             frozen level's bench on the committed cases
22   a copy of soft_data[8]'s fan-in cone through the FIFO        high      the ECO logic is the difference at the register, a NOR of      sign-off ``frozen`` of vaasa_det_eco (keep
     select needs 70 to 80 cells and about 131 nets and leaves              the D nets of soft_data[23:9] ORed with the D net of           placement and clock_tree) with its figures
     the old select dead, against the ECO's 20 cells and 40                 soft_data[8] into its D pin, five cells and nothing removed    cells_added, cells_removed, cells_moved and
     nets                                                                                                                                  nets_rerouted against the goals; equivalence of
                                                                                                                                           the ECO netlist with the patched RTL
23   nothing checks that the ECO's configuration includes the     medium    the ECO level's limits are locked under its own name, equal    sign-off ``lock`` of vaasa_det_eco, which fails
     top's limits, since the lock check passes a configuration              to the top's, and its own targets stay goals in the            on a configuration of that name that leaves the
     whose name has no locked limits file                                   project's configuration                                        locked file out
24   the block's power counts the 18 SRAMs twice: sign-off adds  medium    the README and the integration notes give the block's power     ``make block-power`` (``scripts/block_power``) on
     the specification's full-rate figure to the power that                both as sign-off counts it, with the SRAM part split, and by    the release run's folders, which fails where the
     each SRAM's Liberty view already gives, so release 1.4's              the specification's method: eight tiles, the top's own cells    parts do not add up to sign-off's figures
     block read 280.72 mW with 153.2 mW in the SRAMs against 52            and 52 mW
     mW
25   a narrower bank enable fails the locked bound checkers,     high      release 1.5 changes the implementation alone; rtl/ and tb/      sign-off ``lock`` at every level, and the bench
     which compare every enable with its equation in every                 stay release 1.3's and no enable changes                        and four-state runs at every level
     cycle, and where no checker watches, a mutant that holds
     the new term at 1 survives
26   a recovery stage that sizes down to the routed margins (0   high      the recovery stage keeps the pre-route margins, setup 5 ps and  the stage's own check after rerouting, which fails
     ps setup, 5 ps hold) leaves the tile near 0 ps setup and              hold 10 ps at SS and FF in both modes, and removes a buffer     on a broken end; sign-off ``slack`` of the tile;
     +2.3 ps hold, negative in flat timing of the top                      only where every end it serves stays above them                 ``flat-timing`` and ``flat-timing-eco`` in ``make
                                                                                                                                           signoff``
27   make signoff and CI compared the rebuilt tile and top with  medium    the release 1.3 digests are retired from CI, from make signoff  CI at the first landing that changed the tile;
     release 1.3's DEF MD5s and GDS digests, so the first                  and from the README; the ECO's ``frozen`` check keeps           ``runs/release.rst``
     change to the tile fails every landing                                comparing with the top of the same build; the release record
                                                                           gives release 1.5's digests
28   the tile's clock insertion sets the top's balance and flat  medium    every clock-tree candidate is taken through the top and flat    candidate table in ``runs/power.rst`` (five
     timing's port reference, so a smaller tree can turn flat              timing in func and shift at SS and FF, and kept only with both  candidates failed flat timing); CI steps
     timing negative while both levels pass alone                          met; CI runs flat timing of both tops; the insertion at each    ``flat-timing`` and ``flat-timing-eco``
                                                                           corner and the offset are recorded
29   the top's port hold trim reads timing before its nets are   medium    after the routed repair, each buffer on an input port path      sign-off ``slack`` of both tops and flat timing,
     routed again, and the routed repair then pads the ends it             takes the Vt flavour of its size that gives the most setup      ``runs/top.rst`` (ECO +0.07 to +16.9 ps setup);
     left short with whole buffers; on release 1.5's tile the              while hold keeps the routed margin in both modes; the flavours  the release run
     ECO's input port setup fell to +0.07 ps at sign-off                   share a footprint, so nothing is routed again
30   a listed goal cannot stand beside SIGNOFF PASS: release     high      release 1.6 is signed off only when the tile's power goal is    the release run's sign-off verdicts at the three
     1.5's tile was OPEN on its power goal, and ``levels``                 met; a listed goal means the release is not signed off, and     levels; the README's release section
     carried that to both tops                                             the README says so
31   the top's tree was balanced anew against each tile view,    high      clock latency by budget at both levels (Implementation plan,    ``make balance-check`` and ``balance-check-eco``
     so the top's registers ran from 24 ps before to 26 ps                 section "Release 1.6: clock latency by budget"): the tile       in CI and make signoff; ``runs/clock.rst``
     after the tiles' between similar trees, and the block's               reaches its budget through a root stage, and the top's tree is
     insertion moved with every tree                                       built to that budget
32   the recovery stage spent 17 ps of the tile's setup for      medium    sizing applied in parts, each part taken back alone where its   ``runs/recover.rst`` and ``runs/power.rst``, a row
     0.05 mW, and its sizing was taken back whole when one end             ends land short, and buffer removal kept where the power saved  per variant with the setup spent beside the power
     landed 5 fs short                                                     is worth the setup spent                                        saved
33   project files cited a plan that no file of the project      low       the plans of releases 1.5 and 1.6 are in ``doc/plan.rst``, and  the citations in ``signoff/det_tile.toml`` and
     holds                                                                 the citations name it and its section                           ``runs/``
34   flat timing counted the port budgets from a mean over       high      flat timing counts from the mean arrival at the top's own       ``make flat-timing``; release 1.5's top at FF
     every register, nine tenths of them in the tiles, a                   registers, as the top's sign-off and the hand-off constraints   reads chan_data[36] hold +2.8 ps with the old
     reference that no other view uses                                     do                                                              reference and +8.0 ps with the top's own
                                                                                                                                           (``runs/clock.rst``)
35   a root stage cannot meet ±5 ps by its count alone, and the  medium    the budget lies one stage above the latest tree to be tried,    ``build/det_tile/clock_stage.rpt`` of every build
     budget had no definition                                              measured without a driver as the views are written; the stage   (the stage fails the build outside the tolerance);
                                                                           cell that drives the wire to the root is sized on the routed,   ``make arrival-det_tile`` with and without the
                                                                           extracted tile                                                  driver
36   most of the cross-corner offset is variation, and the port  medium    the budgets stay as low as the trees need and the trunk short;  sign-off slack of the top, flat timing and the
     paths pay about 14% of the block's insertion in the gap               the top's hold buffers are counted but not expected to fall     hold census before and after (``runs/clock.rst``)
     between the reference register's late and a port
     register's early arrival
37   the published insertion's tolerance was not in the          medium    every port delay's max grows and its min falls by the           sign-off ``slack`` and ``sdc`` of both tops with
     constraints, so a block T ps off the figure lost T of port            tolerance, 5 ps, in the top's constraints and in the hand-off   the widened delays; the balance check compares the
     hold unseen                                                           constraints                                                     constraints' tolerance with the published one
38   matched stages do not balance by construction: arrivals     medium    the top's clock trim sizes each tile's buffer and the           ``build/vaasa_det/clock_trim.rpt`` (offsets after
     before routing were up to 17 ps off the extracted ones                registers' head buffer on the extracted top                     the tree, after global routing and after
                                                                                                                                           extraction); the balance check
===  ==========================================================  ========  ==============================================================  ==================================================
