    // request trace for the verdict delay, written to <out>/ops with +ops
    //   S ns port slot                        request taken from the parser
    //   X ns bank port slot                   request sent to its bank's queues
    //   D ns bank kind source entry port slot want needs have   stage 9
    //   W ns bank kind source entry port slot decision accepted answer   stage 14
    //   C ns bank op halves slot              command taken by the channel
    //   R ns bank entry first|last            fill word taken
    //   V ns bank port slot                   verdict into the bank's queue
    //   M ns port slot                        verdict at the hold buffer
    //   A ns channel bank                     ACTIVATE at the memory
    //   F ns channel                          AUTO REFRESH at the memory
    int ops_file = 0;

    initial begin
        if ($test$plusargs("ops")) begin
            wait (stimulus_loaded);
            ops_file = $fopen($sformatf("%s/ops", output_path), "w");
            if (ops_file == 0)
                $fatal(1, "cannot write %s/ops", output_path);
        end
    end

    always @(posedge dut.clock_core) begin : ops_ports
        if (ops_file != 0 && traffic_started && !dut.reset_core)
            for (int p = 0; p < 4; p++) begin
                if (probe_stamp[p])
                    $fdisplay(ops_file, "S %0.0f %0d %0d", $realtime, p, probe_stamp_slot[p]);
                if (probe_verdict[p])
                    $fdisplay(ops_file, "M %0.0f %0d %0d", $realtime, p, probe_verdict_slot[p]);
            end
    end

    genvar ops_channel;
    generate
        for (ops_channel = 0; ops_channel < 4; ops_channel = ops_channel + 1) begin : ops_bank
            always @(posedge dut.clock_core) begin : ops_events
                if (ops_file != 0 && traffic_started && !dut.reset_core) begin
                    if (dut.crossbar.bank_write[ops_channel])
                        $fdisplay(ops_file, "X %0.0f %0d %0d %0d", $realtime, ops_channel, dut.crossbar.bank_write_port,
                                  dut.crossbar.bank_write_payload[176:169]);
                    if (dut.channel[ops_channel].bank.meta_9[0])
                        $fdisplay(ops_file, "D %0.0f %0d %0d %0d %0d %0d %0d %0d %b %b%b%b%0d %0d %0d %0d %b",
                                  $realtime, ops_channel,
                                  dut.channel[ops_channel].bank.meta_9[2:1],
                                  dut.channel[ops_channel].bank.meta_9[5:3],
                                  dut.channel[ops_channel].bank.meta_9[28:25],
                                  dut.channel[ops_channel].bank.meta_9[38:37],
                                  dut.channel[ops_channel].bank.meta_9[36:29],
                                  dut.channel[ops_channel].bank.meta_9[159:157],
                                  dut.channel[ops_channel].bank.meta_9[163:160],
                                  dut.channel[ops_channel].bank.free_found,
                                  dut.channel[ops_channel].bank.room_for_one,
                                  dut.channel[ops_channel].bank.room_for_two,
                                  dut.channel[ops_channel].bank.buffer_state,
                                  dut.channel[ops_channel].bank.queue_count,
                                  dut.channel[ops_channel].bank.commands_claimed,
                                  dut.channel[ops_channel].bank.meta_9[127:125],
                                  {dut.channel[ops_channel].bank.meta_9[64],
                                   dut.channel[ops_channel].bank.meta_9[69],
                                   dut.channel[ops_channel].bank.meta_9[142],
                                   dut.channel[ops_channel].bank.meta_9[86]});
                    if (dut.channel[ops_channel].bank.valid_w)
                        $fdisplay(ops_file, "W %0.0f %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                                  $realtime, ops_channel,
                                  dut.channel[ops_channel].bank.kind_w,
                                  dut.channel[ops_channel].bank.source_w,
                                  dut.channel[ops_channel].bank.entry_w,
                                  dut.channel[ops_channel].bank.meta_w[38:37],
                                  dut.channel[ops_channel].bank.meta_w[36:29],
                                  dut.channel[ops_channel].bank.decision_w,
                                  dut.channel[ops_channel].bank.accepted_w,
                                  dut.channel[ops_channel].bank.answer_w);
                    if (command_taken[ops_channel])
                        $fdisplay(ops_file, "C %0.0f %0d %0d %0d %0d", $realtime, ops_channel,
                                  dut.channel[ops_channel].command_op, dut.channel[ops_channel].command_halves,
                                  dut.channel[ops_channel].command_slot);
                    if (dut.channel[ops_channel].bank.word_taken
                        && (dut.channel[ops_channel].bank.fill_word == 4'd0
                            || dut.channel[ops_channel].bank.read_data_last))
                        $fdisplay(ops_file, "R %0.0f %0d %0d %0d", $realtime, ops_channel,
                                  dut.channel[ops_channel].bank.fill_entry,
                                  dut.channel[ops_channel].bank.read_data_last);
                    if (dut.channel[ops_channel].bank.verdict_stored)
                        $fdisplay(ops_file, "V %0.0f %0d %0d %0d", $realtime, ops_channel,
                                  dut.channel[ops_channel].bank.verdict_stored_data[1:0],
                                  dut.channel[ops_channel].bank.verdict_stored_data[9:2]);
                end
            end

            always @(posedge memory_clock[ops_channel]) begin : ops_memory
                if (ops_file != 0 && traffic_started)
                    case ({memory_ras_n[ops_channel], memory_cas_n[ops_channel], memory_we_n[ops_channel]})
                        3'b011:  $fdisplay(ops_file, "A %0.0f %0d %0d", $realtime, ops_channel,
                                           memory_bank[ops_channel]);
                        3'b001:  $fdisplay(ops_file, "F %0.0f %0d", $realtime, ops_channel);
                        default: ;
                    endcase
            end
        end
    endgenerate
