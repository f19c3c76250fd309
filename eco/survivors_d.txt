# ====================================================================
# survivors_d.txt  mutants of revision D's new lines that may survive
# ====================================================================

# Number, place, change, kind (equivalent or weakness) and reason,
# separated by tabs. Every entry is checked against the mutant of that
# number, which must still survive. An equivalent entry is argued from
# the RTL, not proved: no pin of rtmr changes, though a held port's
# north pins or the power may.

8	rtl/char_align.sv:85	term word_valid dropped from &&	equivalent	the bank's inputs are masked or held only to save power; the candidates take them only at a bank edge, which comes with a word, and the lock drop clears them before they test one
9	rtl/char_align.sv:85	&& to ||	equivalent	the bank's inputs are masked or held only to save power; the candidates take them only at a bank edge, which comes with a word, and the lock drop clears them before they test one
11	rtl/char_align.sv:85	term bank_open dropped from &&	equivalent	the bank's inputs are masked or held only to save power; the candidates take them only at a bank edge, which comes with a word, and the lock drop clears them before they test one
15	rtl/char_align.sv:86	term {(2 * CHAR_BITS){bank_open}} dropped from &	equivalent	the bank's inputs are masked or held only to save power; the candidates take them only at a bank edge, which comes with a word, and the lock drop clears them before they test one
20	rtl/char_align.sv:87	term {(2 * CHAR_BITS){kind_load}} dropped from &	equivalent	the bank's inputs are masked or held only to save power; the candidates take them only at a bank edge, which comes with a word, and the lock drop clears them before they test one
26	rtl/char_align.sv:100	~ added before scan_en	equivalent	the kind registers are clocked in every cycle and load zero between words and while the lane is locked; the candidates take them only at a bank edge, which follows a word that loaded them, and the lock drop clears the candidates
59	rtl/deskew_lane.sv:90	~ added before clk	equivalent	the gate's clock is inverted, so the deskew staging slot loads at the falling edge from inputs that hold from the rising edge before it, and its word is written at a later rising edge
61	rtl/deskew_lane.sv:92	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the staging slot loads only while it is empty, and the next valid character overwrites it), so only power changes
63	rtl/deskew_lane.sv:109	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the 32x46 file writes only with write_enable and reads only with read_enable), so only power changes
64	rtl/elastic_lane.sv:44	~ added before clk	equivalent	the gate's clock is inverted, so the elastic pack registers load at the falling edge from inputs that hold from the rising edge before it, and the word they fill is written at a later rising edge with the late mark ORed in there
66	rtl/elastic_lane.sv:46	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the pack registers load only with in_valid), so only power changes
67	rtl/elastic_lane.sv:98	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the 64x64 file writes only with write_enable and reads only with read_enable), so only power changes
68	rtl/parity_regen.sv:204	~ added before clk	equivalent	the gate's clock is inverted, so the remainder steps at the falling edge from inputs that hold from the rising edge before it, and the parity characters that read it go out only in takes where it does not step
70	rtl/parity_regen.sv:206	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the remainder loads only on a take with a message step), so only power changes
71	rtl/port_select.sv:35	bit 0 of 5: 4	weakness	the selector reads a request four cycles after the core-side PORT_SELECT instead of five; the new port is live a cycle before that read, and only the switch's cycle against that change moves; the bench cannot place the cycle of that change, which shows at no pin and follows the crossing's delay, known only to within its 400-cycle bound
72	rtl/port_select.sv:35	bit 1 of 5: 7	weakness	the selector reads a request seven cycles after the core-side PORT_SELECT instead of five, which moves the switch two cycles later against that change; the bench cannot place the cycle of that change, which shows at no pin and follows the crossing's delay, known only to within its 400-cycle bound
73	rtl/port_select.sv:35	bit 2 of 5: 1	weakness	the selector reads a request one cycles after the core-side PORT_SELECT instead of five, two cycles before the new port's outputs are live, so an SB_START of that port in those two cycles is missed; the bench cannot place the cycle of that change, which shows at no pin and follows the crossing's delay, known only to within its 400-cycle bound
74	rtl/port_select.sv:41	! dropped before rst_n	weakness	the selector reads a request one cycles after the core-side PORT_SELECT instead of five (every stage loads the core-side copy outside reset), two cycles before the new port's outputs are live, so an SB_START of that port in those two cycles is missed; the bench cannot place the cycle of that change, which shows at no pin and follows the crossing's delay, known only to within its 400-cycle bound
76	rtl/port_select.sv:42	~ added before cfg_port_select	equivalent	the stages load the inverse of the strap in reset, so the selector reads another port for the first five cycles after a core reset, when no port carries a character, since every port's lanes lock and deskew again
78	rtl/port_select.sv:44	~ added before request_delay[REQUEST_DELAY...	weakness	every other stage holds the inverse, and the stage the selector reads is right; the stage terms of the hold then keep the wrong port live only in the cycles after the core-side PORT_SELECT has left a port while the selector still reads it, which needs a request changed again in step 2 and that port's SB_START in those cycles, and the cycle of the core-side change shows at no pin
83	rtl/port_select.sv:85	term current_valid dropped from &&	weakness	with no current port the selector may pend on port 0, the reset value of the current port, but port 0 is then held unless a request keeps it live, and a start of it changes no character written; it shows only before the first splice after a core reset, when a request that has just left port 0 is still in the delay and a start of port 0 reaches the selector, in cycles that no pin shows
86	rtl/port_select.sv:85	term !filling dropped from &&	equivalent	old_done is read only by the switch and fill conditions, which filling already sets in step 2
108	rtl/port_select.sv:127	term (cfg_port_select == 2'(port)) dropped from ||	equivalent	the requested port stays live through the first stage term from the cycle after, which still brings its outputs live before the selector reads it; only power changes
109	rtl/port_select.sv:127	~ added before cfg_port_select	equivalent	the core-side copy's term keeps another port live; the requested port stays live through the stage terms before the selector reads it, so only power changes
110	rtl/port_select.sv:127	== to !=	equivalent	the core-side copy's term keeps the other ports live; the requested port stays live through the stage terms before the selector reads it, so only power changes
111	rtl/port_select.sv:127	~ added before port	equivalent	the core-side copy's term keeps another port live; the requested port stays live through the stage terms before the selector reads it, so only power changes
115	rtl/port_select.sv:128	term current_valid dropped from &&	equivalent	the current port's term also keeps port 0 live before the first splice, so more ports are live and only power changes
116	rtl/port_select.sv:128	&& to ||	equivalent	every port is live while the selector has a current port, so no port is held and only power changes
117	rtl/port_select.sv:128	term (current_port == 2'(port)) dropped from &&	equivalent	every port is live while the selector has a current port, so no port is held and only power changes
121	rtl/port_select.sv:130	target port_live[port] to [port + 1]	weakness	the stage terms keep the next port live instead, so the selector reads a port three cycles after this term keeps it live; the term differs only in the cycles after the core-side PORT_SELECT has left a port while the selector still reads it, which needs a request changed again in step 2 and that port's SB_START in those cycles, and the cycle of the core-side change shows at no pin
122	rtl/port_select.sv:130	~ added before request_delay[stage]	weakness	the stage terms keep other ports live instead, so the selector reads a port three cycles after this term keeps it live; the term differs only in the cycles after the core-side PORT_SELECT has left a port while the selector still reads it, which needs a request changed again in step 2 and that port's SB_START in those cycles, and the cycle of the core-side change shows at no pin
123	rtl/port_select.sv:130	request_delay[stage] to [stage + 1]	equivalent	the stage terms read one stage later; the stage that keeps a port live three cycles before the selector reads it is still among them, and the index past the last stage only keeps more live, so only power changes
124	rtl/port_select.sv:130	== to !=	weakness	the stage terms keep the other ports live instead, so the selector reads a port three cycles after this term keeps it live; the term differs only in the cycles after the core-side PORT_SELECT has left a port while the selector still reads it, which needs a request changed again in step 2 and that port's SB_START in those cycles, and the cycle of the core-side change shows at no pin
125	rtl/port_select.sv:130	~ added before port	weakness	the stage terms keep other ports live instead, so the selector reads a port three cycles after this term keeps it live; the term differs only in the cycles after the core-side PORT_SELECT has left a port while the selector still reads it, which needs a request changed again in step 2 and that port's SB_START in those cycles, and the cycle of the core-side change shows at no pin
126	rtl/port_select.sv:136	! dropped before rst_n	equivalent	no port is ever held, so the north outputs of an unselected port keep toggling; the selector reads only the current and requested ports, so only power changes
127	rtl/port_select.sv:137	assignment to port_hold left out	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
128	rtl/port_select.sv:137	bit 0 of 4'h0: 4'h1	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
129	rtl/port_select.sv:137	bit 1 of 4'h0: 4'h2	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
130	rtl/port_select.sv:137	bit 2 of 4'h0: 4'h4	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
131	rtl/port_select.sv:137	bit 3 of 4'h0: 4'h8	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
132	rtl/port_select.sv:139	assignment to port_hold left out	equivalent	no port is ever held, so the north outputs of an unselected port keep toggling; the selector reads only the current and requested ports, so only power changes
134	rtl/ram_2p_32x46.sv:21	~ added before clk	equivalent	the gate's clock is inverted, so the 32x46 file writes at the falling edge from inputs that hold from the rising edge before it, and a word is read only after the edge at which it is counted as written
136	rtl/ram_2p_32x46.sv:23	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the 32x46 file writes only with write_enable), so only power changes
139	rtl/ram_2p_32x46.sv:30	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the 32x46 file reads only with read_enable, and its read data holds otherwise), so only power changes
142	rtl/ram_2p_64x64.sv:24	~ added before clk	equivalent	the gate's clock is inverted, so the 64x64 file writes at the falling edge from inputs that hold from the rising edge before it, and a word read at the edge of its late mark write gets that mark ORed in by the late-mark register either way
144	rtl/ram_2p_64x64.sv:26	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the 64x64 file writes only with write_enable), so only power changes
147	rtl/ram_2p_64x64.sv:33	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the 64x64 file reads only with read_enable, and its read data holds otherwise), so only power changes
158	rtl/rtmr.sv:303	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the pack registers load only with in_valid, and the 64x64 file's ports keep their enables), so only power changes
159	rtl/rtmr.sv:324	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the remainder loads only on a take with a message step), so only power changes
160	rtl/rtmr.sv:360	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (tx_data loads only on a take), so only power changes
170	rtl/rxport.sv:152	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (the staging slot loads only while it is empty, and the 32x46 file's ports keep their enables), so only power changes
171	rtl/rxport.sv:189	! dropped before rst_n	equivalent	no port is ever held, so the north outputs of an unselected port keep toggling; the selector reads only the current and requested ports, so only power changes
172	rtl/rxport.sv:190	assignment to hold left out	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
173	rtl/rxport.sv:190	bit 0 of 1'b0: 1'b1	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
174	rtl/rxport.sv:191	assignment to hold_last left out	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
175	rtl/rxport.sv:191	bit 0 of 1'b0: 1'b1	equivalent	after a core reset no port carries a character until its lanes lock and deskew again, hundreds of cycles later, so a hold register that differs in the reset or for a cycle after it changes no character the selector reads
176	rtl/rxport.sv:193	assignment to hold left out	equivalent	no port is ever held, so the north outputs of an unselected port keep toggling; the selector reads only the current and requested ports, so only power changes
178	rtl/rxport.sv:194	assignment to hold_last left out	equivalent	the north gate stays open while the port is held, so the registers load the idle word in every held cycle instead of once, and only power changes
179	rtl/rxport.sv:194	~ added before hold	equivalent	the north gate stays open while the port is held, so the registers load the idle word in every held cycle instead of once, and only power changes
180	rtl/rxport.sv:204	! dropped before rst_n	equivalent	outside reset the north gate is always open, so only power changes; in reset it may close for the first edge, and the registers take their reset values an edge later, when no port carries a character
181	rtl/rxport.sv:204	term !rst_n dropped from ||	equivalent	the registers of a port held at a core reset take their reset values an edge later, after the partition's hold register has cleared, and no port carries a character until its lanes lock and deskew again
182	rtl/rxport.sv:204	|| to &&	equivalent	the first load after the hold ends comes a cycle later, so the outputs are live one cycle, not two, before the selector reads them; a reset over a held port loads the reset values an edge later
183	rtl/rxport.sv:204	! dropped before hold	equivalent	the first load after the hold ends comes a cycle later, so the outputs are live one cycle before the selector reads them, and the idle word is loaded in every held cycle
184	rtl/rxport.sv:204	term !hold dropped from ||	equivalent	the first load after the hold ends comes a cycle later, so the outputs are live one cycle before the selector reads them
185	rtl/rxport.sv:204	|| to &&	equivalent	the idle word is not loaded when the hold starts and the first load after it comes a cycle later; a held port is never read: the selector reads only the current port and the port of its request, whose outputs are live from two cycles before that read (specification, 8.1), so this changes only the held partition's north pins
186	rtl/rxport.sv:204	! dropped before hold_last	equivalent	the idle word is loaded a cycle late; a held port is never read: the selector reads only the current port and the port of its request, whose outputs are live from two cycles before that read (specification, 8.1), so this changes only the held partition's north pins
187	rtl/rxport.sv:204	term !hold_last dropped from ||	equivalent	the registers keep the last live word instead of the idle word while held; a held port is never read: the selector reads only the current port and the port of its request, whose outputs are live from two cycles before that read (specification, 8.1), so this changes only the held partition's north pins
188	rtl/rxport.sv:207	~ added before clk_core	weakness	the north registers load at the falling edge, so every character reaches the top a cycle earlier; the latency run finds 14 cycles, within the specification's bound of 16, which gives no exact figure
190	rtl/rxport.sv:209	~ added before scan_en	equivalent	the north gate stays open while the port is held, so the registers load the idle word in every held cycle instead of once, and only power changes
194	rtl/rxport.sv:216	term {LANES{!hold}} dropped from &	equivalent	the first held cycle loads the live valid instead of the idle word; a held port is never read: the selector reads only the current port and the port of its request, whose outputs are live from two cycles before that read (specification, 8.1), so this changes only the held partition's north pins
200	rtl/rxport.sv:220	term {CHAR_BITS{out_live[n]}} dropped from &	equivalent	lane_char is no longer zeroed while its valid is low or the port is held; the top takes a character only with its valid, so no pin of rtmr changes
206	rtl/rxport.sv:230	assignment to lane_mark left out	equivalent	lane_mark is not cleared by a reset; the top takes a mark only with its character's valid, which the reset clears
207	rtl/rxport.sv:230	'0 to '1	equivalent	lane_mark is set in reset; the top takes a mark only with its character's valid, which the reset clears
212	rtl/rxport.sv:233	term out_live dropped from &	equivalent	lane_mark follows the mark without the valid; the top takes a mark only with its character's valid
223	rtl/tx_out.sv:61	~ added before scan_en	equivalent	the gate's test enable is inverted, so the gate is open in every functional cycle, and the registers or file port behind it keep their own load condition (tx_data loads only on a take), so only power changes
