`timescale 1ns / 1ps
`default_nettype none

module sdram_model #(
    parameter string NAME = "sdram",
    parameter real CLOCK_PERIOD_NS = 7.5,
    parameter real T_RCD_NS = 18.0,
    parameter real T_RP_NS = 18.0,
    parameter real T_RAS_NS = 42.0,
    // not in the specification's table, the usual datasheet figure
    parameter real T_RAS_MAX_NS = 100000.0,
    parameter real T_RC_NS = 60.0,
    parameter real T_RRD_NS = 12.0,
    parameter real T_WR_NS = 15.0,
    parameter real T_RFC_NS = 66.0,
    parameter integer T_MRD_CLOCKS = 2,
    parameter real POWER_UP_NS = 200000.0,
    parameter real REFRESH_INTERVAL_NS = 7812.5,
    parameter integer REFRESH_DEBT_LIMIT = 8,
    parameter real T_AC_NS = 5.4,
    parameter real T_OH_NS = 2.5,
    parameter real T_HZ_NS = 5.4
) (
    input wire clk,
    input wire [12:0] address,
    input wire [1:0] bank,
    input wire ras_n,
    input wire cas_n,
    input wire we_n,
    input wire dqm,
    inout wire [31:0] dq
);

    localparam integer BURST_LENGTH = 8;
    localparam integer CAS_LATENCY = 3;
    localparam real EPSILON = 0.001;

    // mode register value the model supports: burst write, CL 3, sequential, BL 8
    localparam [12:0] SUPPORTED_MODE = 13'h0033;

    // counters read by the tests
    int error_count = 0;
    longint cycle_count = 0;
    longint read_beats = 0;
    longint write_beats = 0;
    longint activate_count = 0;
    longint refresh_count = 0;
    int lost_contents_count = 0;

    bit trace = 1'b0;

    // storage, unwritten words read as an address pattern
`ifdef __ICARUS__
    // Icarus has no associative arrays, so written words go to an open-addressed table instead. It holds
    // 65,535 words, enough for a table clear of up to 2^13 slots, and a write that finds it full is fatal.
    localparam integer STORE_SIZE = 1 << 16;
    bit store_used [STORE_SIZE];
    bit [23:0] store_location [STORE_SIZE];
    bit [31:0] store_data [STORE_SIZE];
    int store_count = 0;
`else
    bit [31:0] memory [bit [23:0]];
`endif
    bit [7:0] contents_epoch = 8'hc3;

    reg [31:0] dq_out = 32'h0;
    reg dq_enable = 1'b0;
    assign dq = dq_enable ? dq_out : 32'bz;

    // bank state
    bit bank_open [4];
    bit bank_auto_precharge [4];
    bit bank_auto_write [4];
    bit [12:0] bank_row [4];
    realtime activate_time [4];
    realtime precharge_time [4];
    realtime write_time [4];
    bit ras_max_reported [4];
    realtime last_activate_time = -1.0e9;
    realtime refresh_time = -1.0e9;
    longint mode_cycle = -1000;

    // initialization
    localparam integer INIT_POWER_UP = 0;
    localparam integer INIT_PRECHARGE = 1;
    localparam integer INIT_SETUP = 2;
    localparam integer INIT_DONE = 3;
    int init_state = INIT_POWER_UP;
    int init_refreshes = 0;
    bit mode_loaded = 1'b0;
    realtime first_edge_time = -1.0;
    realtime previous_edge_time = -1.0;

    // Refresh debt, one per interval since the last refresh that found no debt, less one per refresh since
    // then. Early refreshes earn no credit, and a debt above the limit, nine intervals behind, is an error.
    bit refresh_tracking = 1'b0;
    realtime refresh_due_time = 0.0;
    int refresh_debt = 0;
    bit refresh_lapse_allowed = 1'b0;

    // read data pipeline, one entry per clock edge at which a word is due
    bit pipe_valid [16];
    bit [31:0] pipe_data [16];
    bit dqm_history [16];

    // bursts in progress
    bit read_active = 1'b0;
    bit [1:0] read_bank = 2'd0;
    longint read_cycle = 0;
    bit write_active = 1'b0;
    bit [1:0] write_bank = 2'd0;
    bit [12:0] write_row = 13'h0;
    bit [8:0] write_column = 9'h0;
    int write_beat = 0;
    realtime write_beat_time = 0.0;

    initial begin
        if (T_AC_NS >= CLOCK_PERIOD_NS || T_OH_NS >= T_HZ_NS || T_HZ_NS > T_AC_NS)
            $fatal(1, "%s: output timing needs T_OH_NS < T_HZ_NS <= T_AC_NS < CLOCK_PERIOD_NS", NAME);
        for (int b = 0; b < 4; b++) begin
            bank_open[b] = 1'b0;
            bank_auto_precharge[b] = 1'b0;
            bank_auto_write[b] = 1'b0;
            bank_row[b] = 13'h0;
            activate_time[b] = -1.0e9;
            precharge_time[b] = -1.0e9;
            write_time[b] = -1.0e9;
            ras_max_reported[b] = 1'b0;
        end
        for (int i = 0; i < 16; i++) begin
            pipe_valid[i] = 1'b0;
            pipe_data[i] = 32'h0;
            dqm_history[i] = 1'b0;
        end
    end

    function automatic bit [31:0] unwritten_word(input bit [23:0] location);
        return {contents_epoch, location};
    endfunction

`ifdef __ICARUS__
    function automatic int store_index(input bit [23:0] location);
        int index = int'(location[15:0] ^ {location[7:0], location[23:16]});
        while (store_used[index] && store_location[index] != location)
            index = (index + 1) % STORE_SIZE;
        return index;
    endfunction

    function automatic bit [31:0] load_word(input bit [1:0] b, input bit [12:0] row, input bit [8:0] column);
        bit [23:0] location = {b, row, column};
        int index = store_index(location);
        return store_used[index] ? store_data[index] : unwritten_word(location);
    endfunction

    task automatic store_word(input bit [23:0] location, input bit [31:0] value);
        int index = store_index(location);
        if (!store_used[index]) begin
            if (store_count == STORE_SIZE - 1)
                $fatal(1, "%s: the store of written words is full", NAME);
            store_used[index] = 1'b1;
            store_location[index] = location;
            store_count++;
        end
        store_data[index] = value;
    endtask

    task automatic clear_store();
        for (int i = 0; i < STORE_SIZE; i++)
            store_used[i] = 1'b0;
        store_count = 0;
    endtask
`else
    function automatic bit [31:0] load_word(input bit [1:0] b, input bit [12:0] row, input bit [8:0] column);
        bit [23:0] location = {b, row, column};
        return memory.exists(location) ? memory[location] : unwritten_word(location);
    endfunction

    task automatic store_word(input bit [23:0] location, input bit [31:0] value);
        memory[location] = value;
    endtask

    task automatic clear_store();
        memory.delete();
    endtask
`endif

    function automatic bit [8:0] burst_column(input bit [8:0] start, input int beat);
        bit [2:0] low = start[2:0] + beat[2:0];
        return {start[8:3], low};
    endfunction

    function automatic string command_name(input bit [2:0] command);
        case (command)
            3'b011: return "ACTIVATE";
            3'b101: return "READ";
            3'b100: return "WRITE";
            3'b010: return "PRECHARGE";
            3'b001: return "AUTO REFRESH";
            3'b000: return "LOAD MODE REGISTER";
            3'b110: return "BURST TERMINATE";
            default: return "NOP";
        endcase
    endfunction

    task automatic fail(input string message);
        error_count++;
        $error("%s: %s", NAME, message);
    endtask

    task automatic check_min(input string parameter_name, input string what, input realtime since, input real minimum);
        realtime elapsed = $realtime - since;
        if (elapsed < minimum - EPSILON)
            fail($sformatf("%s violated: %s %0.2f ns after, needs %0.2f ns", parameter_name, what, elapsed, minimum));
    endtask

    // backdoor, slot bits map to bank 3:2 ^ 10:9, row 19:7, column {6:4, 1:0, word}
    task automatic write_record(input bit [19:0] slot, input bit [511:0] record);
        for (int word = 0; word < 16; word++)
            store_word({slot[3:2] ^ slot[10:9], slot[19:7], slot[6:4], slot[1:0], word[3:0]}, record[32 * word +: 32]);
    endtask

    task automatic read_record(input bit [19:0] slot, output bit [511:0] record);
        for (int word = 0; word < 16; word++)
            record[32 * word +: 32] = load_word(slot[3:2] ^ slot[10:9], slot[19:7], {slot[6:4], slot[1:0], word[3:0]});
    endtask

    // a test that resets the controller on purpose may accept a refresh lapse
    // or a row held open past tRAS maximum, and the contents are then lost
    task automatic allow_refresh_lapse(input bit allowed);
        refresh_lapse_allowed = allowed;
    endtask

    task automatic lose_contents();
        clear_store();
        contents_epoch = contents_epoch + 8'd1;
        lost_contents_count++;
    endtask

    task automatic report();
        $display("%s: %0d cycles, %0d read and %0d write words, %0d activates, %0d refreshes, %0d errors",
                 NAME, cycle_count, read_beats, write_beats, activate_count, refresh_count, error_count);
    endtask

    // auto precharge starts once the burst has ended, after write recovery and not before tRAS
    task automatic start_auto_precharge(input bit [1:0] b, input realtime start);
        bank_open[b] = 1'b0;
        bank_auto_precharge[b] = 1'b0;
        precharge_time[b] = start > activate_time[b] + T_RAS_NS ? start : activate_time[b] + T_RAS_NS;
    endtask

    task automatic end_read_burst(input longint at_cycle);
        if (!read_active)
            return;
        read_active = 1'b0;
        if (bank_auto_precharge[read_bank])
            start_auto_precharge(read_bank, $realtime);
        for (int i = 0; i < BURST_LENGTH; i++)
            if (read_cycle + i >= at_cycle)
                pipe_valid[(read_cycle + CAS_LATENCY + i) % 16] = 1'b0;
    endtask

    task automatic end_write_burst();
        if (!write_active)
            return;
        write_active = 1'b0;
        if (bank_auto_precharge[write_bank])
            start_auto_precharge(write_bank, write_beat_time + T_WR_NS);
    endtask

    task automatic store_write_beat(input bit masked);
        bit [8:0] column = burst_column(write_column, write_beat);
        write_beat_time = $realtime;
        if (!masked) begin
            if ($isunknown(dq))
                fail($sformatf("unknown write data at bank %0d row %0d column %0d", write_bank, write_row, column));
            store_word({write_bank, write_row, column}, dq);
            write_time[write_bank] = $realtime;
            write_beats++;
        end
        write_beat++;
    endtask

    task automatic update_refresh_debt();
        if (!refresh_tracking)
            return;
        while ($realtime >= refresh_due_time) begin
            refresh_debt++;
            refresh_due_time += REFRESH_INTERVAL_NS;
        end
        if (refresh_debt > REFRESH_DEBT_LIMIT) begin
            if (!refresh_lapse_allowed)
                fail($sformatf("refresh interval violated: %0d intervals of %0.4f us without a matching AUTO REFRESH",
                               refresh_debt, REFRESH_INTERVAL_NS / 1000.0));
            lose_contents();
            refresh_tracking = 1'b0;
            refresh_debt = 0;
        end
    endtask

    task automatic check_banks_idle(input string what);
        for (int b = 0; b < 4; b++) begin
            if (bank_open[b] || bank_auto_precharge[b])
                fail($sformatf("%s with bank %0d open", what, b));
            else
                check_min("tRP", $sformatf("%s, bank %0d precharge", what, b), precharge_time[b], T_RP_NS);
        end
    endtask

    task automatic do_activate(input bit [1:0] b, input bit [12:0] row);
        if (init_state != INIT_DONE)
            fail($sformatf("initialization order: ACTIVATE before PRECHARGE ALL, two AUTO REFRESH and LOAD MODE REGISTER (%0d refreshes, mode %0s)",
                           init_refreshes, mode_loaded ? "loaded" : "not loaded"));
        if (bank_open[b] || bank_auto_precharge[b])
            fail($sformatf("ACTIVATE of bank %0d which has row %0d open", b, bank_row[b]));
        else
            check_min(bank_auto_write[b] ? "tWR + tRP" : "tRP",
                      bank_auto_write[b] ? $sformatf("ACTIVATE bank %0d, last write data + tWR", b)
                                         : $sformatf("ACTIVATE bank %0d, precharge", b),
                      precharge_time[b], T_RP_NS);
        check_min("tRC", $sformatf("ACTIVATE bank %0d, previous ACTIVATE", b), activate_time[b], T_RC_NS);
        check_min("tRRD", "ACTIVATE, ACTIVATE of another bank", last_activate_time, T_RRD_NS);
        bank_open[b] = 1'b1;
        bank_auto_precharge[b] = 1'b0;
        bank_auto_write[b] = 1'b0;
        bank_row[b] = row;
        activate_time[b] = $realtime;
        last_activate_time = $realtime;
        ras_max_reported[b] = 1'b0;
        activate_count++;
    endtask

    task automatic check_access(input string what, input bit [1:0] b);
        if (!mode_loaded)
            fail($sformatf("%s before LOAD MODE REGISTER", what));
        if (bank_auto_precharge[b])
            fail($sformatf("%s to bank %0d during its auto precharge", what, b));
        else if (!bank_open[b])
            fail($sformatf("%s to idle bank %0d", what, b));
        else
            check_min("tRCD", $sformatf("%s bank %0d, ACTIVATE", what, b), activate_time[b], T_RCD_NS);
    endtask

    task automatic do_read(input bit [1:0] b, input bit [8:0] column, input bit auto_precharge);
        check_access("READ", b);

        // a new read ends the burst in progress, a write burst ends at this edge
        end_write_burst();
        end_read_burst(cycle_count);

        for (int i = 0; i < BURST_LENGTH; i++) begin
            int entry = int'((cycle_count + CAS_LATENCY + i) % 16);
            pipe_valid[entry] = 1'b1;
            pipe_data[entry] = load_word(b, bank_row[b], burst_column(column, i));
        end
        read_active = 1'b1;
        read_bank = b;
        read_cycle = cycle_count;
        if (auto_precharge && bank_open[b]) begin
            bank_auto_precharge[b] = 1'b1;
            bank_auto_write[b] = 1'b0;
        end
    endtask

    task automatic do_write(input bit [1:0] b, input bit [8:0] column, input bit auto_precharge);
        int now_entry = int'(cycle_count % 16);
        int previous_entry = int'((cycle_count + 15) % 16);

        check_access("WRITE", b);

        // bus turnaround, read data must end or be masked a cycle before the write data
        if ((pipe_valid[previous_entry] && !dqm_history[(cycle_count + 13) % 16])
                || (pipe_valid[now_entry] && !dqm_history[(cycle_count + 14) % 16]))
            fail("bus contention: WRITE while read data is still driven without DQM masking");

        end_write_burst();
        end_read_burst(cycle_count);
        for (int i = 0; i < 16; i++)
            pipe_valid[i] = 1'b0;

        write_active = 1'b1;
        write_bank = b;
        write_row = bank_row[b];
        write_column = column;
        write_beat = 0;
        if (auto_precharge && bank_open[b]) begin
            bank_auto_precharge[b] = 1'b1;
            bank_auto_write[b] = 1'b1;
        end
        store_write_beat(dqm);
    endtask

    task automatic precharge_bank(input bit [1:0] b);
        if (bank_auto_precharge[b])
            return;
        if (!bank_open[b])
            return;
        check_min("tRAS", $sformatf("PRECHARGE bank %0d, ACTIVATE", b), activate_time[b], T_RAS_NS);
        check_min("tWR", $sformatf("PRECHARGE bank %0d, last write data", b), write_time[b], T_WR_NS);
        if (read_active && read_bank == b)
            end_read_burst(cycle_count);
        if (write_active && write_bank == b)
            end_write_burst();
        bank_open[b] = 1'b0;
        bank_auto_write[b] = 1'b0;
        precharge_time[b] = $realtime;
    endtask

    task automatic do_precharge(input bit all_banks, input bit [1:0] b);
        if (init_state == INIT_PRECHARGE && all_banks)
            init_state = INIT_SETUP;
        else if (init_state == INIT_PRECHARGE)
            fail("initialization order: first command after the power-up wait must be PRECHARGE ALL");
        if (all_banks)
            for (int i = 0; i < 4; i++)
                precharge_bank(i[1:0]);
        else
            precharge_bank(b);
    endtask

    task automatic do_refresh();
        if (init_state == INIT_PRECHARGE)
            fail("initialization order: AUTO REFRESH before PRECHARGE ALL");
        check_banks_idle("AUTO REFRESH");
        refresh_time = $realtime;
        refresh_count++;
        init_refreshes++;
        if (init_state == INIT_SETUP && init_refreshes >= 2 && mode_loaded)
            init_state = INIT_DONE;
        // a refresh without debt earns no credit and restarts the interval
        if (!refresh_tracking || refresh_debt == 0) begin
            refresh_tracking = 1'b1;
            refresh_debt = 0;
            refresh_due_time = $realtime + REFRESH_INTERVAL_NS;
        end else
            refresh_debt--;
    endtask

    task automatic do_load_mode(input bit [12:0] value);
        if (init_state == INIT_PRECHARGE)
            fail("initialization order: LOAD MODE REGISTER before PRECHARGE ALL");
        check_banks_idle("LOAD MODE REGISTER");
        if (value != SUPPORTED_MODE)
            fail($sformatf("mode register 0x%04h not supported, the model needs 0x%04h (burst write, CL 3, sequential, BL 8)",
                           value, SUPPORTED_MODE));
        mode_loaded = 1'b1;
        mode_cycle = cycle_count;
        if (init_state == INIT_SETUP && init_refreshes >= 2)
            init_state = INIT_DONE;
    endtask

    // command decode at the rising edge
    always @(posedge clk) begin : edge_process
        bit [2:0] command;
        logic [2:0] command_pins;
        int next_entry;
        bit next_valid;

        // Icarus misjudges $isunknown of a concatenation in a condition, so the pins are gathered first
        command_pins = {ras_n, cas_n, we_n};
        command = command_pins;
        cycle_count++;
        dqm_history[cycle_count % 16] = dqm;
        pipe_valid[(cycle_count + 14) % 16] = 1'b0;

        if (first_edge_time < 0.0)
            first_edge_time = $realtime;
        if (previous_edge_time >= 0.0 && $realtime - previous_edge_time < CLOCK_PERIOD_NS - EPSILON)
            fail($sformatf("clock period %0.3f ns below %0.3f ns", $realtime - previous_edge_time, CLOCK_PERIOD_NS));
        previous_edge_time = $realtime;

        update_refresh_debt();
        for (int b = 0; b < 4; b++)
            if ((bank_open[b] || bank_auto_precharge[b]) && !ras_max_reported[b]
                    && $realtime - activate_time[b] > T_RAS_MAX_NS) begin
                // a row left open by a reset the test accepts only loses the contents
                if (refresh_lapse_allowed)
                    lose_contents();
                else
                    fail($sformatf("tRAS maximum violated: bank %0d open for more than %0.1f ns", b, T_RAS_MAX_NS));
                ras_max_reported[b] = 1'b1;
            end

        // uninterrupted bursts run out
        if (read_active && cycle_count >= read_cycle + BURST_LENGTH)
            end_read_burst(cycle_count);
        if (write_active && write_beat >= BURST_LENGTH)
            end_write_burst();

        if ($isunknown(command_pins)) begin
            fail("unknown command inputs");
            command = 3'b111;
        end

        if (command != 3'b111) begin
            if (init_state == INIT_POWER_UP) begin
                if ($realtime - first_edge_time < POWER_UP_NS - EPSILON)
                    fail($sformatf("%s %0.3f us after the clock started, before the power-up wait of %0.3f us",
                                   command_name(command), ($realtime - first_edge_time) / 1000.0, POWER_UP_NS / 1000.0));
                init_state = INIT_PRECHARGE;
            end
            check_min("tRFC", {command_name(command), ", AUTO REFRESH"}, refresh_time, T_RFC_NS);
            if (cycle_count - mode_cycle < T_MRD_CLOCKS)
                fail($sformatf("tMRD violated: %s %0d clocks after LOAD MODE REGISTER, needs %0d",
                               command_name(command), cycle_count - mode_cycle, T_MRD_CLOCKS));
        end

        // a write burst continues unless this edge carries a command that ends it
        if (write_active && command != 3'b101 && command != 3'b100 && command != 3'b110
                && !(command == 3'b010 && (address[10] || bank == write_bank)))
            store_write_beat(dqm);

        if (trace && command != 3'b111)
            $display("%s [%0t] %s bank %0d address 0x%04h", NAME, $realtime, command_name(command), bank, address);

        case (command)
            3'b011: do_activate(bank, address);
            3'b101: do_read(bank, address[8:0], address[10]);
            3'b100: do_write(bank, address[8:0], address[10]);
            3'b010: do_precharge(address[10], bank);
            3'b001: do_refresh();
            3'b000: do_load_mode(address);
            3'b110: begin
                if ((read_active && bank_auto_precharge[read_bank]) || (write_active && bank_auto_precharge[write_bank]))
                    fail("BURST TERMINATE of a burst with auto precharge");
                end_read_burst(cycle_count);
                end_write_burst();
            end
            default: ;
        endcase

        // the word due at the next edge, junk from tOH after this edge and valid from tAC, else released at tHZ
        next_entry = int'((cycle_count + 1) % 16);
        next_valid = pipe_valid[next_entry] && !dqm_history[(cycle_count + 15) % 16];
        if (next_valid)
            read_beats++;
        #(T_OH_NS);
        if (next_valid)
            dq_out = ~pipe_data[next_entry];
        else if (dq_enable)
            dq_out = ~dq_out;
        #(T_HZ_NS - T_OH_NS);
        if (!next_valid)
            dq_enable = 1'b0;
        #(T_AC_NS - T_HZ_NS);
        if (next_valid) begin
            dq_out = pipe_data[next_entry];
            dq_enable = 1'b1;
        end
    end

endmodule
