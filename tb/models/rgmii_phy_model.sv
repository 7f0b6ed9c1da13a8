`timescale 1ns / 1fs
`default_nettype none

module rgmii_phy_model #(
    parameter string NAME = "phy",
    parameter real PERIOD_NS = 8.0,
    parameter real CLOCK_DELAY_NS = 2.0,
    parameter real START_NS = 10.0
) (
    output reg rx_clock,
    output reg rx_control,
    output reg [3:0] rx_data,
    input wire tx_clock,
    input wire tx_control,
    input wire [3:0] tx_data,
    input tri1 reset_n
);

    // in-band status while idle: link up, 1000 Mb/s, full duplex
    localparam [3:0] IDLE_STATUS = 4'hd;

    int error_count = 0;

    // PHY reset
    // The pin is followed only once a testbench sets follow_reset, so a bench
    // whose PHY reset outlasts its traffic keeps the model running. While held
    // the PHY sends idle with the link down, drops what is queued and ignores
    // the transmit pins. RXC keeps running, because a stopped clock would be
    // seen as a clock loss.
    bit follow_reset = 1'b0;
    wire held = follow_reset && reset_n !== 1'b1;

    // receive side towards the MAC
    real ppm = 0.0;
    bit clock_running = 1'b1;
    bit [9:0] symbols [$];
    longint rx_cycles = 0;
    int frames_sent = 0;

    // transmit side from the MAC
    int minimum_gap = 12;
    byte unsigned captured [$];
    byte unsigned received_bytes [$];
    int received_lengths [$];
    int received_gaps [$];
    bit received_fcs_good [$];
    realtime received_start_times [$];
    realtime frame_start_time = 0.0;
    int frames_received = 0;
    bit in_frame = 1'b0;
    bit seen_frame = 1'b0;
    int gap_cycles = 0;
    int frame_gap = 0;
    reg [3:0] rise_data = 4'h0;
    reg rise_control = 1'b0;

    function automatic bit [31:0] crc32(input byte unsigned data [], input int first, input int count);
        bit [31:0] crc = 32'hffff_ffff;
        for (int i = first; i < first + count; i++) begin
            crc = crc ^ {24'h0, data[i]};
            for (int bit_index = 0; bit_index < 8; bit_index++)
                crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    task automatic fail(input string message);
        error_count++;
        $error("%s: %s", NAME, message);
    endtask

    task automatic set_ppm(input real offset);
        ppm = offset;
    endtask

    task automatic stop_clock();
        clock_running = 1'b0;
    endtask

    task automatic start_clock();
        clock_running = 1'b1;
    endtask

    // drops whatever is still queued, for a frame cut off by a clock stop
    task automatic discard_pending();
        symbols.delete();
    endtask

    // queues preamble, SFD, data, FCS and the gap, rx_error_at counts data bytes from 0
    task automatic queue_frame(input byte unsigned data [], input int length, input bit corrupt_fcs = 1'b0,
                               input int rx_error_at = -1, input int gap = 12);
        bit [31:0] fcs = crc32(data, 0, length);
        if (corrupt_fcs)
            fcs = fcs ^ 32'h0000_0001;
        for (int i = 0; i < 7; i++)
            symbols.push_back({2'b01, 8'h55});
        symbols.push_back({2'b01, 8'hd5});
        for (int i = 0; i < length; i++)
            symbols.push_back({i == rx_error_at, 1'b1, data[i]});
        for (int i = 0; i < 4; i++)
            symbols.push_back({2'b01, fcs[8 * i +: 8]});
        for (int i = 0; i < gap; i++)
            symbols.push_back({2'b00, IDLE_STATUS, IDLE_STATUS});
        frames_sent++;
    endtask

    task automatic wait_idle();
        while (symbols.size() != 0)
            @(posedge rx_clock);
    endtask

    task automatic send_frame(input byte unsigned data [], input int length, input bit corrupt_fcs = 1'b0,
                              input int rx_error_at = -1, input int gap = 12);
        queue_frame(data, length, corrupt_fcs, rx_error_at, gap);
        wait_idle();
    endtask

    // returns the next frame from the MAC without preamble and FCS, and the gap before it in bytes
    bit last_fcs_good = 1'b1;
    realtime last_start_time = 0.0;

    task automatic receive_frame(output byte unsigned data [], output int gap);
        int length;
        wait (received_lengths.size() != 0);
        length = received_lengths.pop_front();
        gap = received_gaps.pop_front();
        last_fcs_good = received_fcs_good.pop_front();
        last_start_time = received_start_times.pop_front();
        data = new[length];
        for (int i = 0; i < length; i++)
            data[i] = received_bytes.pop_front();
    endtask

    // data changes at the launch edges and the clock follows by CLOCK_DELAY_NS
    initial begin : receive_clock
        realtime launch;
        bit [9:0] symbol;

        rx_clock = 1'b0;
        rx_control = 1'b0;
        rx_data = IDLE_STATUS;
        #(START_NS);
        launch = $realtime;
        forever begin
            real period;
            if (!clock_running) begin
                wait (clock_running);
                launch = $realtime;
            end
            period = PERIOD_NS / (1.0 + ppm * 1.0e-6);
            if (held)
                symbols.delete();
            symbol = symbols.size() != 0 ? symbols.pop_front() : held ? 10'h000 : {2'b00, IDLE_STATUS, IDLE_STATUS};

            rx_data = symbol[3:0];
            rx_control = symbol[8];
            #(CLOCK_DELAY_NS);
            rx_clock = 1'b1;

            #(launch + period / 2.0 - $realtime);
            rx_data = symbol[7:4];
            rx_control = symbol[8] ^ symbol[9];
            #(CLOCK_DELAY_NS);
            rx_clock = 1'b0;

            rx_cycles++;
            launch += period;
            #(launch - $realtime);
        end
    end

    // transmit capture, low nibble and TX_EN on the rising edge
    always @(posedge tx_clock) begin
        rise_data <= tx_data;
        rise_control <= tx_control;
    end

    always @(negedge tx_clock) begin : transmit_capture
        bit enable;
        bit error;
        enable = rise_control;
        error = rise_control ^ tx_control;
        if (held) begin
            in_frame = 1'b0;
            seen_frame = 1'b0;
            gap_cycles = 0;
        end else if (enable) begin
            if (!in_frame) begin
                in_frame = 1'b1;
                frame_start_time = $realtime;
                frame_gap = gap_cycles;
                captured.delete();
            end
            if (error)
                fail($sformatf("TX_ER in byte %0d of a frame after the SFD", captured.size() - 8));
            captured.push_back({tx_data, rise_data});
        end else begin
            if (error)
                fail("TX_ER outside a frame");
            if (in_frame) begin
                in_frame = 1'b0;
                check_frame();
                seen_frame = 1'b1;
                gap_cycles = 0;
            end
            gap_cycles++;
        end
    end

    task automatic check_frame();
        byte unsigned frame [];
        int length;
        bit [31:0] fcs;

        frame = new[captured.size()];
        foreach (frame[i])
            frame[i] = captured[i];
        length = frame.size() - 12;
        if (frame.size() < 12) begin
            fail($sformatf("frame of %0d bytes with preamble", frame.size()));
            return;
        end
        for (int i = 0; i < 7; i++)
            if (frame[i] != 8'h55) begin
                fail($sformatf("preamble byte %0d is 0x%02h", i, frame[i]));
                break;
            end
        if (frame[7] != 8'hd5)
            fail($sformatf("SFD is 0x%02h", frame[7]));
        if (length + 4 < 64)
            fail($sformatf("frame of %0d bytes with FCS, below 64", length + 4));
        fcs = crc32(frame, 8, length);
        received_fcs_good.push_back({frame[length + 11], frame[length + 10], frame[length + 9], frame[length + 8]} == fcs);
        received_start_times.push_back(frame_start_time);
        if (!received_fcs_good[$])
            fail($sformatf("FCS of a %0d-byte frame is 0x%02h%02h%02h%02h, expected 0x%08h", length,
                           frame[length + 11], frame[length + 10], frame[length + 9], frame[length + 8], fcs));
        if (seen_frame && frame_gap < minimum_gap)
            fail($sformatf("inter-frame gap of %0d bytes, below %0d", frame_gap, minimum_gap));

        for (int i = 0; i < length; i++)
            received_bytes.push_back(frame[8 + i]);
        received_lengths.push_back(length);
        received_gaps.push_back(seen_frame ? frame_gap : -1);
        frames_received++;
    endtask

endmodule
