# ====================================================================
# survivors_d.txt  mutants of revision D's new lines that may survive
# ====================================================================

# Number, place, change, kind (equivalent or weakness) and reason,
# separated by tabs. Every entry is checked against the mutant of that
# number, which must still survive the top's bench. An equivalent entry
# is argued from the RTL, not proved: no pin of rtmr changes, though a
# held port's north pins or the power may. A weakness names what the
# top's bench does not reach; where the partition's unit bench catches
# the mutant, the entry gives its failing runs.

13	rtl/block_check.sv:54	term !is_gap dropped from &&	equivalent	a GAP outside a block then opens a block only in the next-state logic; the state skips every GAP outside a block, the syndromes restart at the next start, and no block end or cut comes from it
29	rtl/block_check.sv:155	term char_valid dropped from &&	equivalent	the mark register then follows the block end in cycles without a valid; the deskew lane takes a mark only with its character's valid (the staging slot's gate and the write both follow it)
43	rtl/char_align.sv:85	term word_valid dropped from &&	equivalent	the bank's inputs are masked or held only to save power; the candidates take them only at a bank edge, which comes with a word, and the lock drop clears them before they test one
44	rtl/char_align.sv:85	&& to ||	equivalent	the bank's inputs are masked or held only to save power; the candidates take them only at a bank edge, which comes with a word, and the lock drop clears them before they test one
46	rtl/char_align.sv:85	term bank_open dropped from &&	equivalent	the bank's inputs are masked or held only to save power; the candidates take them only at a bank edge, which comes with a word, and the lock drop clears them before they test one
50	rtl/char_align.sv:86	term {(2 * CHAR_BITS){bank_open}} dropped from &	equivalent	the bank's inputs are masked or held only to save power; the candidates take them only at a bank edge, which comes with a word, and the lock drop clears them before they test one
55	rtl/char_align.sv:87	term {(2 * CHAR_BITS){kind_load}} dropped from &	equivalent	the bank's inputs are masked or held only to save power; the candidates take them only at a bank edge, which comes with a word, and the lock drop clears them before they test one
61	rtl/char_align.sv:100	~ added before scan_en	equivalent	the kind registers are clocked in every cycle and load zero between words and while the lane is locked; the candidates take them only at a bank edge, which follows a word that loaded them, and the lock drop clears the candidates
88	rtl/char_align.sv:195	bit 0 of 1'b0: 1'b1	equivalent	an idle candidate then loads group 0 into group_q in cycles with no start; a candidate reads group_q only while busy and loads it in the cycle it takes a start
89	rtl/char_align.sv:196	'0 to '1	equivalent	with no start at any of its offsets an idle candidate looks at its last group instead of its first, sees no start there either and stays idle; group_q loads only with a start found
90	rtl/char_align.sv:198	term (g * ALIGN_CANDIDATES + i <... dropped from &&	equivalent	the guard only keeps offsets 18 and up out of a candidate's groups; without it, at 16 candidates, candidates 2 to 15 may find a start at a wrapped offset of group 1, but their payload select keeps group 0 there, so they take no start from it, and group_q is loaded again when they take one
91	rtl/char_align.sv:198	~ added before g	equivalent	the inverted factor makes the guard true for every group, as with the guard dropped: a wrapped offset of group 1 may set start_found, but the payload select keeps group 0 there, so the candidate takes no start from it
92	rtl/char_align.sv:198	~ added before ALIGN_CANDIDATES	equivalent	the inverted factor makes the guard true for every group, as with the guard dropped: a wrapped offset of group 1 may set start_found, but the payload select keeps group 0 there, so the candidate takes no start from it
93	rtl/char_align.sv:198	~ added before i	equivalent	the inverted term makes the guard true for every group, as with the guard dropped: a wrapped offset of group 1 may set start_found, but the payload select keeps group 0 there, so the candidate takes no start from it
107	rtl/char_align.sv:213	term (g * ALIGN_CANDIDATES + i <... dropped from &&	equivalent	group_select reaches a group only where that group has an offset of the candidate, since start_group and group_q take only such groups, so the guard of the payload select never decides
108	rtl/char_align.sv:213	~ added before g	equivalent	the inverted factor makes the payload select's guard true; group_select reaches a group only where that group has an offset of the candidate, so the guard never decides
109	rtl/char_align.sv:213	~ added before ALIGN_CANDIDATES	equivalent	the inverted factor makes the payload select's guard true; group_select reaches a group only where that group has an offset of the candidate, so the guard never decides
110	rtl/char_align.sv:213	~ added before i	equivalent	the inverted term makes the payload select's guard true; group_select reaches a group only where that group has an offset of the candidate, so the guard never decides
121	rtl/char_align.sv:224	term !rst_n dropped from ||	equivalent	group_q is then not cleared by a reset; a candidate reads group_q only while busy and loads it in the cycle it takes a start, and reset clears the candidate itself
122	rtl/char_align.sv:224	|| to &&	equivalent	group_q is then cleared less often; a candidate reads group_q only while busy and loads it in the cycle it takes a start, and the candidate itself is cleared by reset, success and reopen
124	rtl/char_align.sv:224	term any_success dropped from ||	equivalent	group_q is then not cleared at a success; a candidate reads group_q only while busy and loads it in the cycle it takes a start, and the success clears the candidate itself
125	rtl/char_align.sv:224	|| to &&	equivalent	group_q is then cleared less often; a candidate reads group_q only while busy and loads it in the cycle it takes a start, and the candidate itself is cleared by reset, success and reopen
127	rtl/char_align.sv:224	term reopen dropped from ||	equivalent	group_q is then not cleared at a reopen; a candidate reads group_q only while busy and loads it in the cycle it takes a start, and the reopen clears the candidate itself
128	rtl/char_align.sv:225	assignment to group_q left out	equivalent	group_q is then never cleared; a candidate reads group_q only while busy and loads it in the cycle it takes a start
129	rtl/char_align.sv:225	'0 to '1	equivalent	group_q is then cleared to the last group; a candidate reads group_q only while busy and loads it in the cycle it takes a start
134	rtl/char_align.sv:226	term start_found dropped from &&	equivalent	an idle candidate then loads group_q in every cycle, group 0 where no start shows; its value counts only from the cycle the candidate takes a start, which loads it as before
137	rtl/char_align.sv:231	'0 to '1	weakness	group_q is tied to the last group in a single-group aligner (18 candidates or more), which the top's configuration of 16 never builds; the top's bench cannot see it, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 8 of its 32 runs (first: cycle 8313: only 0 characters checked)
141	rtl/char_align.sv:260	term success_offset[(g * ALIGN_C... dropped from ||	equivalent	each offset is written by one group and candidate only, since the guard keeps g * N + i below 18, so the OR with its earlier value is an OR with zero
157	rtl/deskew_ctrl.sv:37	term lane_active dropped from &	weakness	lane 3's overflow then counts in three-lane mode; lane 3 is held in reset there, so it can differ only if lane 3 writes a word into a full buffer in the first cycle of the mode change, which no run does
165	rtl/deskew_ctrl.sv:44	term !rst_n dropped from ||	equivalent	step_error then loads the in-step compare through a core reset; the lanes' reads are cleared by the reset within a cycle, so the compare is low and step_error is clear when the reset ends, and stat_deskew_error is held low through the reset
166	rtl/deskew_ctrl.sv:44	|| to &&	weakness	step_error is then not cleared by the restart that it causes, so an SB_START one character on from the first mismatch counts a second deskew error; no run puts a lane one character apart
168	rtl/deskew_ctrl.sv:44	term restart dropped from ||	weakness	step_error is then not cleared by the restart that it causes, so an SB_START one character on from the first mismatch counts a second deskew error; no run puts a lane one character apart
175	rtl/deskew_ctrl.sv:47	term lane_active dropped from &	equivalent	lane 3's SB_START then counts in three-lane mode; lane 3 is held in reset there and reads nothing, and in the one cycle of the mode change it reads in step with the others, so it adds no mismatch that they do not show
183	rtl/deskew_ctrl.sv:47	term lane_active dropped from &	equivalent	lane 3's other characters then count in three-lane mode; lane 3 is held in reset there and reads nothing, and in the one cycle of the mode change it reads in step with the others, so it adds no mismatch that they do not show
187	rtl/deskew_ctrl.sv:63	assignment to three_lane_last left out	weakness	the deskew never follows the lane mode, so in three-lane mode it restarts in every cycle and the port sends nothing; no run of the top's bench sends a three-lane port's blocks to the output, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 4 of its 32 runs (first: cycle 8316: first character after the mode change: lane_mark 0000, expected high on lanes 0111)
189	rtl/deskew_ctrl.sv:68	assignment to locked_last left out	weakness	the lock copy keeps its value through a core reset, so the first cycle after it reads a lock drop and the first character of the session leaves marked; at the top that mark is copied to a slot before the first block, which leaves as GAP, so the top's bench cannot see it, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 4 of its 32 runs (first: cycle 2198: lane_mark 1111 on 2e41b after a core reset, with no deskew error, lock drop or mode change since)
190	rtl/deskew_ctrl.sv:68	'0 to '1	weakness	the lock copy is set by a core reset, so the first cycle after it reads a lock drop and the first character of the session leaves marked; at the top that mark is copied to a slot before the first block, which leaves as GAP, so the top's bench cannot see it, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 4 of its 32 runs (first: cycle 2198: lane_mark 1111 on 2e41b after a core reset, with no deskew error, lock drop or mode change since)
191	rtl/deskew_ctrl.sv:69	assignment to read_last left out	equivalent	read_last then keeps its value through a core reset; the deskew's restart of every lane at the reset leaves no word to read, and a read_last of one only delays the first read by a cycle, which the lock-step output does not show at the pins
192	rtl/deskew_ctrl.sv:69	bit 0 of 1'b0: 1'b1	equivalent	read_last is set by a core reset; the lanes hold no word until the window closes, long after the release, so the first read is not delayed
193	rtl/deskew_ctrl.sv:71	assignment to locked_last left out	weakness	the lock copy stays clear, so a lock drop restarts nothing; the in-step check then brings the lanes back with a counted deskew error where a lock drop would count none, and no run checks DESKEW_ERRORS after a lock drop (argued, not traced)
195	rtl/deskew_ctrl.sv:72	assignment to read_last left out	equivalent	the read is then made in every cycle in which every active lane holds a word instead of every other cycle; a lane writes at most one character a cycle, so the lane with the fewest words never holds a second word in the cycle after a read, and reads stay two or more cycles apart (argued from the write rate, not proved; the unit bench passes on it)
197	rtl/deskew_lane.sv:92	~ added before clk	equivalent	the gate's clock is inverted, so the deskew staging slot loads at the falling edge from inputs that hold from the rising edge before it, and its word is written at a later rising edge
199	rtl/deskew_lane.sv:94	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the staging slot loads only while it is empty, and the next valid character overwrites it), so only power changes
201	rtl/deskew_lane.sv:111	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the 32x46 file writes only with write_enable and reads only with read_enable), so only power changes
203	rtl/deskew_lane.sv:144	assignment to restart_mark left out	weakness	without a reset value the register starts at zero in the two-state simulation, the same as the design; in silicon it may start at one, which is mutant 171, caught by the partition's unit bench
204	rtl/deskew_lane.sv:144	bit 0 of 1'b0: 1'b1	weakness	the partition's first character after a core reset leaves marked; at the top that mark is copied to a buffer slot that is written again before it is read; the top's bench cannot see it, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 24 of its 32 runs (first: cycle 8313: lane 0 character 262: mark 1, expected 0)
221	rtl/deskew_lane.sv:157	term out_valid dropped from &&	weakness	an SB_START in a word's second slot is then compared again while no word is read, so a mismatch there counts again after each restart; the cases' losses are four characters, which keep the SB_START in the first slot
228	rtl/deskew_lane.sv:158	term out_valid dropped from &&	weakness	a character in a word's second slot is then compared again while no word is read, so a mismatch there counts again after each restart; the cases' losses are four characters, which keep the SB_START in the first slot
237	rtl/deskew_lane.sv:159	term (out_char == CHAR_B_START) dropped from ||	weakness	an SB_START beside a B_START is then no mismatch; no run puts a lane a whole block apart, where every SB_START meets a B_START
238	rtl/deskew_lane.sv:159	~ added before out_char	weakness	the B_START term then matches a data character, which the header term counts already, so an SB_START beside a B_START is no mismatch; no run puts a lane a whole block apart
240	rtl/deskew_lane.sv:159	~ added before CHAR_B_START	weakness	the B_START term then matches a data character, which the header term counts already, so an SB_START beside a B_START is no mismatch; no run puts a lane a whole block apart
241	rtl/deskew_lane.sv:159	|| to &&	weakness	the B_START and GAP terms then match nothing, so an SB_START beside a B_START or a GAP is no mismatch; no run puts a lane a whole block or a start's gaps apart
242	rtl/deskew_lane.sv:159	term (out_char == CHAR_GAP) dropped from ||	weakness	an SB_START beside a GAP is then no mismatch; no run puts a lane apart by a start's gaps, where an SB_START meets a GAP
243	rtl/deskew_lane.sv:159	~ added before out_char	weakness	the GAP term then matches a data character, which the header term counts already, so an SB_START beside a GAP is no mismatch; no run puts a lane apart by a start's gaps
245	rtl/deskew_lane.sv:159	~ added before CHAR_GAP	weakness	the GAP term then matches a data character, which the header term counts already, so an SB_START beside a GAP is no mismatch; no run puts a lane apart by a start's gaps
256	rtl/elastic_ctrl.sv:230	~ added before out_three_lane_q	weakness	the lane mode of the blocks being read is inverted, so a drop ignores lane 3 in four-lane mode and counts its stale slot in three-lane mode; no run sends a three-lane port through drops or a block cut on lane 3 alone
257	rtl/elastic_lane.sv:44	~ added before clk	equivalent	the gate's clock is inverted, so the elastic pack registers load at the falling edge from inputs that hold from the rising edge before it, and the word they fill is written at a later rising edge with the late mark ORed in there
259	rtl/elastic_lane.sv:46	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the pack registers load only with in_valid), so only power changes
260	rtl/elastic_lane.sv:98	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the 64x64 file writes only with write_enable and reads only with read_enable), so only power changes
287	rtl/parity_regen.sv:131	term !head_is_start dropped from &&	weakness	a start at a block's first parity position with nothing behind it in the buffer then counts as an underflow and restarts the buffer instead of completing the block; no run puts a start there with the buffer that low
289	rtl/parity_regen.sv:132	term !pad_q dropped from &&	equivalent	takes during a completion with the buffer dry would count as underflows, but a completion begins at an underflow, whose restart is registered and masks the next one and then clears primed, or at a restart, which clears primed, after which the reloaded buffer is not advanced by the completion's takes, or at a start at the head, which keeps a character ready
298	rtl/parity_regen.sv:133	term !pad_q dropped from &&	equivalent	while pad_q is set do_pad is set, and every use of ready_live (held, start_cut, do_insert, live) is then masked by do_pad or leads to do_pad
304	rtl/parity_regen.sv:133	term !parity_wait dropped from &&	equivalent	parity_wait comes only in the first parity position, where the block is open, so it sets starve and do_pad, which masks every use of ready_live
306	rtl/parity_regen.sv:134	term ready_live dropped from &&	equivalent	where ready_live is low, pad_q or starve is set, so an open block is completed (do_pad) and a closed one waits (do_wait) as held would make it; live needs ready_live anyway
319	rtl/parity_regen.sv:136	term ready_live dropped from &&	equivalent	where ready_live is low, pad_q or starve is set, and start_cut only adds to do_pad, which pad_q and starve with the block open set already; parity_wait excludes a start at the head
330	rtl/parity_regen.sv:137	term pad_on_cut dropped from ||	weakness	at a restart in a take cycle the open block sends one more character of the discarded buffer before its completion; the bench cannot place the take of a restart from the pins, since an overflow's cycle follows the internal fill and a lane-mode change's the register crossing
349	rtl/parity_regen.sv:138	term LEAD dropped from &&	equivalent	lanes 1 to 3 then add a GAP on their own; they see the same start in the same take as lane 0, which adds too, and lane 0's hold makes them send GAP in that take anyway
352	rtl/parity_regen.sv:138	term !do_pad dropped from &&	equivalent	do_pad needs an open block and do_insert a closed one, so the two never meet
355	rtl/parity_regen.sv:138	term ready_live dropped from &&	weakness	while the buffer has no character loaded, the head shows the last word read, and after a restart that may be a start, so an add pending in a closed block would be taken while the lane waits; no run has an add pending at a restart with a start left in the read word
358	rtl/parity_regen.sv:138	term !block_open dropped from &&	equivalent	with the block open, a start at the head sets start_cut and do_pad, which masks do_insert
372	rtl/parity_regen.sv:140	term !do_pad dropped from &&	equivalent	do_wait only selects GAP in the output select, below do_pad, so it matters only where do_pad is low
400	rtl/parity_regen.sv:143	term !head_splice dropped from &&	weakness	a pending drop then also takes the gap after a splice start; elastic_fast caught it while a drop was pending at its switch, but the GAP between 40 blocks of port 2 that it now sends before the switch moves the drops, so no run has a drop pending when a splice start is read
403	rtl/parity_regen.sv:143	term !add_pending dropped from &&	equivalent	add_pending and drop_pending never hold together: the add needs the fill below 3 * ELASTIC_START minus the margin and the drop above it plus the margin
418	rtl/parity_regen.sv:152	term (head_slot != 2'd2) dropped from &&	equivalent	a start in slot 2 has no next slot in its word: the lanes' next character is then slot 2 itself, the start, which is not a GAP, so gap_follows is low and no drop is made
419	rtl/parity_regen.sv:152	~ added before head_slot	weakness	a start in slot 1 then drops nothing and the drop waits for a start in slot 0; the buffer still absorbs 0.4%, and no run checks that a drop comes at the first start that allows one. Run 22's case of a cut on lane 0 caught it; the case that replaced it under the in-step rule does not
421	rtl/parity_regen.sv:152	bit 0 of 2'd2: 2'd3	equivalent	the slot is never 3, so the guard is always true, as with the term dropped: a start in slot 2 sees itself as its next character, which is not a GAP, so no drop is made
422	rtl/parity_regen.sv:152	bit 1 of 2'd2: 2'd0	weakness	a start in slot 0 then drops nothing and the drop waits for a start in slot 1; the buffer still absorbs 0.4%, and no run checks that a drop comes at the first start that allows one. Run 22's case of a cut on lane 0 caught it; the case that replaced it under the in-step rule does not
453	rtl/parity_regen.sv:200	term (send_char || do_pad) dropped from &&	equivalent	inside GAPS or DATA every take with the block open either sends a character or completes the block, since a lane that cannot send sets starve or held and so do_pad
474	rtl/parity_regen.sv:212	~ added before clk	equivalent	the gate's clock is inverted, so the remainder steps at the falling edge from inputs that hold from the rising edge before it, and the parity characters that read it go out only in takes where it does not step
476	rtl/parity_regen.sv:214	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the remainder loads only on a take with a message step), so only power changes
477	rtl/parity_regen.sv:232	assignment to added_q left out	equivalent	added_q then has no reset value, zero in the two-state simulation; after a core reset the buffer starts at its target fill, so no add is pending at the first start, which clears added_q; clear reaches only lane 3, which never adds
478	rtl/parity_regen.sv:232	bit 0 of 1'b0: 1'b1	equivalent	added_q is set by a reset; after a core reset the buffer starts at its target fill, so no add is pending at the first start, which clears added_q; clear reaches only lane 3, which never adds
483	rtl/parity_regen.sv:292	assignment to pad_q left out	equivalent	a cut in a cycle without a take then sets no pad; the next take after the restart finds no character loaded, since the restart clears the read side and the write side needs a whole word, so starve completes the block from that take as pad_q would
484	rtl/parity_regen.sv:292	bit 0 of 1'b1: 1'b0	equivalent	a cut in a cycle without a take then sets no pad; the next take after the restart finds no character loaded, since the restart clears the read side and the write side needs a whole word, so starve completes the block from that take as pad_q would
490	rtl/port_select.sv:35	bit 0 of 5: 4	weakness	the selector reads a request four cycles after the core-side PORT_SELECT instead of five; the new port is live a cycle before that read, and only the switch's cycle against that change moves; the bench cannot place the cycle of that change, which shows at no pin and follows the crossing's delay, known only to within its 400-cycle bound
491	rtl/port_select.sv:35	bit 1 of 5: 7	weakness	the selector reads a request seven cycles after the core-side PORT_SELECT instead of five, which moves the switch two cycles later against that change; the bench cannot place the cycle of that change, which shows at no pin and follows the crossing's delay, known only to within its 400-cycle bound
492	rtl/port_select.sv:35	bit 2 of 5: 1	weakness	the selector reads a request one cycles after the core-side PORT_SELECT instead of five, two cycles before the new port's outputs are live, so an SB_START of that port in those two cycles is missed; the bench cannot place the cycle of that change, which shows at no pin and follows the crossing's delay, known only to within its 400-cycle bound
493	rtl/port_select.sv:41	! dropped before rst_n	weakness	the selector reads a request one cycles after the core-side PORT_SELECT instead of five (every stage loads the core-side copy outside reset), two cycles before the new port's outputs are live, so an SB_START of that port in those two cycles is missed; the bench cannot place the cycle of that change, which shows at no pin and follows the crossing's delay, known only to within its 400-cycle bound
495	rtl/port_select.sv:42	~ added before cfg_port_select	equivalent	the stages load the inverse of the strap in reset, so the selector reads another port for the first five cycles after a core reset, when no port carries a character, since every port's lanes lock and deskew again
497	rtl/port_select.sv:44	~ added before request_delay[REQUEST_DELAY...	weakness	every other stage holds the inverse, and the stage the selector reads is right; the stage terms of the hold then keep the wrong port live only in the cycles after the core-side PORT_SELECT has left a port while the selector still reads it, which needs a request changed again in step 2 and that port's SB_START in those cycles, and the cycle of the core-side change shows at no pin
502	rtl/port_select.sv:85	term current_valid dropped from &&	weakness	with no current port the selector may pend on port 0, the reset value of the current port, but port 0 is then held unless a request keeps it live, and a start of it changes no character written; it shows only before the first splice after a core reset, when a request that has just left port 0 is still in the delay and a start of port 0 reaches the selector, in cycles that no pin shows
505	rtl/port_select.sv:85	term !filling dropped from &&	equivalent	old_done is read only by the switch and fill conditions, which filling already sets in step 2
527	rtl/port_select.sv:127	term (cfg_port_select == 2'(port)) dropped from ||	equivalent	the requested port stays live through the first stage term from the cycle after, which still brings its outputs live before the selector reads it; only power changes
528	rtl/port_select.sv:127	~ added before cfg_port_select	equivalent	the core-side copy's term keeps another port live; the requested port stays live through the stage terms before the selector reads it, so only power changes
529	rtl/port_select.sv:127	== to !=	equivalent	the core-side copy's term keeps the other ports live; the requested port stays live through the stage terms before the selector reads it, so only power changes
530	rtl/port_select.sv:127	~ added before port	equivalent	the core-side copy's term keeps another port live; the requested port stays live through the stage terms before the selector reads it, so only power changes
534	rtl/port_select.sv:128	term current_valid dropped from &&	equivalent	the current port's term also keeps port 0 live before the first splice, so more ports are live and only power changes
535	rtl/port_select.sv:128	&& to ||	equivalent	every port is live while the selector has a current port, so no port is held and only power changes
536	rtl/port_select.sv:128	term (current_port == 2'(port)) dropped from &&	equivalent	every port is live while the selector has a current port, so no port is held and only power changes
540	rtl/port_select.sv:130	target port_live[port] to [port + 1]	weakness	the stage terms keep the next port live instead, so the selector reads a port three cycles after this term keeps it live; the term differs only in the cycles after the core-side PORT_SELECT has left a port while the selector still reads it, which needs a request changed again in step 2 and that port's SB_START in those cycles, and the cycle of the core-side change shows at no pin
541	rtl/port_select.sv:130	~ added before request_delay[stage]	weakness	the stage terms keep other ports live instead, so the selector reads a port three cycles after this term keeps it live; the term differs only in the cycles after the core-side PORT_SELECT has left a port while the selector still reads it, which needs a request changed again in step 2 and that port's SB_START in those cycles, and the cycle of the core-side change shows at no pin
542	rtl/port_select.sv:130	request_delay[stage] to [stage + 1]	equivalent	the stage terms read one stage later; the stage that keeps a port live three cycles before the selector reads it is still among them, and the index past the last stage only keeps more live, so only power changes
543	rtl/port_select.sv:130	== to !=	weakness	the stage terms keep the other ports live instead, so the selector reads a port three cycles after this term keeps it live; the term differs only in the cycles after the core-side PORT_SELECT has left a port while the selector still reads it, which needs a request changed again in step 2 and that port's SB_START in those cycles, and the cycle of the core-side change shows at no pin
544	rtl/port_select.sv:130	~ added before port	weakness	the stage terms keep other ports live instead, so the selector reads a port three cycles after this term keeps it live; the term differs only in the cycles after the core-side PORT_SELECT has left a port while the selector still reads it, which needs a request changed again in step 2 and that port's SB_START in those cycles, and the cycle of the core-side change shows at no pin
545	rtl/port_select.sv:136	! dropped before rst_n	weakness	the selector reads a request one cycles after the core-side PORT_SELECT instead of five (every stage loads the core-side copy outside reset), two cycles before the new port's outputs are live, so an SB_START of that port in those two cycles is missed; the bench cannot place the cycle of that change, which shows at no pin and follows the crossing's delay, known only to within its 400-cycle bound
546	rtl/port_select.sv:137	assignment to port_hold left out	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
547	rtl/port_select.sv:137	bit 0 of 4'h0: 4'h1	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
548	rtl/port_select.sv:137	bit 1 of 4'h0: 4'h2	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
549	rtl/port_select.sv:137	bit 2 of 4'h0: 4'h4	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
550	rtl/port_select.sv:137	bit 3 of 4'h0: 4'h8	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
551	rtl/port_select.sv:139	assignment to port_hold left out	equivalent	no port is ever held, so the north outputs of an unselected port keep toggling; the selector reads only the current and requested ports, so only power changes
553	rtl/ram_2p_32x46.sv:21	~ added before clk	equivalent	the gate's clock is inverted, so the 32x46 file writes at the falling edge from inputs that hold from the rising edge before it, and a word is read only after the edge at which it is counted as written
555	rtl/ram_2p_32x46.sv:23	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the 32x46 file writes only with write_enable), so only power changes
558	rtl/ram_2p_32x46.sv:30	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the 32x46 file writes only with write_enable), so only power changes
561	rtl/ram_2p_64x64.sv:24	~ added before clk	equivalent	the gate's clock is inverted, so the 64x64 file writes at the falling edge from inputs that hold from the rising edge before it, and a word read at the edge of its late mark write gets that mark ORed in by the late-mark register either way
563	rtl/ram_2p_64x64.sv:26	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the 64x64 file writes only with write_enable), so only power changes
566	rtl/ram_2p_64x64.sv:33	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the 64x64 file writes only with write_enable), so only power changes
577	rtl/rtmr.sv:309	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the pack registers load only with in_valid, and the 64x64 file's ports keep their enables), so only power changes
578	rtl/rtmr.sv:332	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the remainder loads only on a take with a message step), so only power changes
594	rtl/rtmr.sv:367	term {read_three_lane, 3'b000} dropped from |	weakness	lane 3 is always counted in the drop decision, also in three-lane mode where its buffer holds no GAP; no run sends a three-lane port through drops
595	rtl/rtmr.sv:367	~ added before read_three_lane	weakness	the lane mode of the blocks being read is inverted where the lanes are combined, so a drop ignores lane 3 in four-lane mode and counts its stale slot in three-lane mode; no run sends a three-lane port through drops or a block cut on lane 3 alone
596	rtl/rtmr.sv:367	bit 0 of 3'b000: 3'b001	weakness	lane 0 is left out of the drop decision; lane 0 reads a start there, so this differs only where lane 0 holds a block without gaps while lanes 1 to 3 hold a GAP in the next slot, which no run sends
597	rtl/rtmr.sv:367	bit 1 of 3'b000: 3'b010	weakness	lane 1 is left out of the drop decision; this differs only where lane 1 alone stands apart from the others in the buffer, and the bench cuts blocks on lane 0 alone
598	rtl/rtmr.sv:367	bit 2 of 3'b000: 3'b100	weakness	lane 2 is left out of the drop decision; this differs only where lane 2 alone stands apart from the others in the buffer, and the bench cuts blocks on lane 0 alone
599	rtl/rtmr.sv:375	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (tx_data loads only on a take), so only power changes
610	rtl/rxport.sv:47	assignment to three_lane_held left out	equivalent	the held copy of the lane mode stays low, so lane 3's clock gate stays open in three-lane mode; lane 3 is held in reset there all the same, so only the power changes
611	rtl/rxport.sv:47	~ added before three_lane	weakness	the held copy of the lane mode is inverted, so lane 3's clock stops in the first cycle of three-lane mode before its reset has cleared it, and its valid stays high on an inactive lane; the top zeroes lane 3 in three-lane mode, so the top's bench cannot see it, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 4 of its 32 runs (first: cycle 8176: valid on an inactive lane: 1000)
613	rtl/rxport.sv:151	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the staging slot loads only while it is empty, and the 32x46 file's ports keep their enables), so only power changes
616	rtl/rxport.sv:192	! dropped before rst_n	equivalent	no port is ever held, so the north outputs of an unselected port keep toggling; the selector reads only the current and requested ports, so only power changes
617	rtl/rxport.sv:193	assignment to hold left out	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
618	rtl/rxport.sv:193	bit 0 of 1'b0: 1'b1	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
619	rtl/rxport.sv:194	assignment to hold_last left out	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
620	rtl/rxport.sv:194	bit 0 of 1'b0: 1'b1	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
621	rtl/rxport.sv:196	assignment to hold left out	equivalent	no port is ever held, so the north outputs of an unselected port keep toggling; the selector reads only the current and requested ports, so only power changes
623	rtl/rxport.sv:197	assignment to hold_last left out	equivalent	the north gate stays open while the port is held, so the registers load the idle word in every held cycle instead of once, and only power changes
624	rtl/rxport.sv:197	~ added before hold	equivalent	the north gate stays open while the port is held, so the registers load the idle word in every held cycle instead of once, and only power changes
625	rtl/rxport.sv:207	! dropped before rst_n	equivalent	outside reset the north gate is always open, so only power changes; in reset it may close for the first edge, and the registers take their reset values an edge later, when no port carries a character
626	rtl/rxport.sv:207	term !rst_n dropped from ||	equivalent	the registers of a port held at a core reset take their reset values an edge later, after the partition's hold register has cleared, and no port carries a character until its lanes lock and deskew again
627	rtl/rxport.sv:207	|| to &&	equivalent	the first load after the hold ends comes a cycle later, so the outputs are live one cycle, not two, before the selector reads them; a reset over a held port loads the reset values an edge later
628	rtl/rxport.sv:207	! dropped before hold	equivalent	the first load after the hold ends comes a cycle later, so the outputs are live one cycle before the selector reads them, and the idle word is loaded in every held cycle
629	rtl/rxport.sv:207	term !hold dropped from ||	equivalent	the first load after the hold ends comes a cycle later, so the outputs are live one cycle before the selector reads them
630	rtl/rxport.sv:207	|| to &&	equivalent	the first load after the hold ends comes a cycle later, so the outputs are live one cycle, not two, before the selector reads them; a reset over a held port loads the reset values an edge later
631	rtl/rxport.sv:207	! dropped before hold_last	equivalent	the idle word is loaded a cycle late; a held port is never read: the selector reads only the current port and the port of its request, whose outputs are live from two cycles before that read (specification, 8.1), so this changes only the held partition's north pins
632	rtl/rxport.sv:207	term !hold_last dropped from ||	equivalent	the registers keep the last live word instead of the idle word while held; a held port is never read: the selector reads only the current port and the port of its request, whose outputs are live from two cycles before that read (specification, 8.1), so this changes only the held partition's north pins
633	rtl/rxport.sv:210	~ added before clk_core	weakness	the north registers load at the falling edge, so every character reaches the top a cycle earlier; the latency run finds 14 cycles, within the specification's bound of 16, which gives no exact figure
635	rtl/rxport.sv:212	~ added before scan_en	equivalent	the north gate stays open while the port is held, so the registers load the idle word in every held cycle instead of once, and only power changes
639	rtl/rxport.sv:221	term {LANES{rst_n && !hold}} dropped from &	weakness	lane_valid and lane_mark are no longer masked by the registered reset or the hold, so the north outputs stay live one cycle into a core reset and while held; the top's bench cannot see it, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 4 of its 32 runs (first: cycle 1666: core reset 0, cycle 1 after the first edge: lane_char 5b59119976b8bdc67c)
641	rtl/rxport.sv:221	term rst_n dropped from &&	weakness	the north outputs are no longer masked by the registered reset, so a character stays live one cycle into a core reset; the top's bench cannot see it, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 4 of its 32 runs (first: cycle 1666: core reset 0, cycle 1 after the first edge: lane_char 5b59119976b8bdc67c)
642	rtl/rxport.sv:221	&& to ||	weakness	the north outputs are masked only where the port is both held and in reset, so a character stays live one cycle into a core reset; the top's bench cannot see it, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 4 of its 32 runs (first: cycle 1666: core reset 0, cycle 1 after the first edge: lane_char 5b59119976b8bdc67c)
644	rtl/rxport.sv:221	term !hold dropped from &&	equivalent	a held port's north valid then stays live; a held port is never read: the selector reads only the current port and the port of its request, so only power changes
649	rtl/rxport.sv:225	term {CHAR_BITS{out_live[n]}} dropped from &	weakness	lane_char is no longer zeroed while its valid is low; the top's bench cannot see it, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 32 of its 32 runs (first: cycle 11: an output is unknown in reset)
653	rtl/rxport.sv:234	assignment to lane_valid left out	weakness	lane_valid has no reset value; the top's bench cannot see it, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 32 of its 32 runs (first: cycle 11: an output is unknown in reset)
654	rtl/rxport.sv:234	'0 to '1	weakness	lane_valid is set in reset; the top's bench cannot see it, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 32 of its 32 runs (first: cycle 8313: segment of 4702 characters matches no sent position from 0)
655	rtl/rxport.sv:235	assignment to lane_mark left out	weakness	lane_mark has no reset value; the top's bench cannot see it, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 32 of its 32 runs (first: cycle 11: an output is unknown in reset)
656	rtl/rxport.sv:235	'0 to '1	weakness	lane_mark is set in reset; the top's bench cannot see it, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 32 of its 32 runs (first: cycle 11: lane 0: character or mark without valid)
661	rtl/rxport.sv:238	term out_live dropped from &	weakness	lane_mark follows the mark without the valid; the top's bench cannot see it, and the partition's unit bench (make check-rxport-unit-d) fails on this mutant in 16 of its 32 runs (first: cycle 2087: lane 1: character or mark without valid)
672	rtl/tx_out.sv:61	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (tx_data loads only on a take), so only power changes
