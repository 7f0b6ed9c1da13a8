`default_nettype none
`timescale 1ns / 1ps

module dev_siphash_tb;

    reg          clock = 1'b0;
    reg          reset = 1'b1;
    reg          message_valid = 1'b0;
    wire         message_ready;
    reg  [127:0] hash_key = 128'd0;
    reg  [119:0] message = 120'd0;
    reg  [3:0]   message_length = 4'd0;
    wire         hash_valid;
    wire [63:0]  hash;

    always #5 clock = !clock;

    siphash dut (
        .clock          (clock),
        .reset          (reset),
        .message_valid  (message_valid),
        .message_ready  (message_ready),
        .hash_key       (hash_key),
        .message        (message),
        .message_length (message_length),
        .hash_valid     (hash_valid),
        .hash           (hash)
    );

    integer passed = 0;
    integer failed = 0;
    integer cycles;
    integer file;
    integer fields;
    reg [127:0] vector_key;
    reg [3:0]   vector_length;
    reg [119:0] vector_message;
    reg [63:0]  vector_hash;
    reg [1023:0] vector_path;

    task run_vector;
        input [127:0] key;
        input [3:0]   length;
        input [119:0] bytes;
        input [63:0]  expected;
        begin
            @(negedge clock);
            while (!message_ready)
                @(negedge clock);
            hash_key       = key;
            message        = bytes;
            message_length = length;
            message_valid  = 1'b1;
            @(negedge clock);
            message_valid  = 1'b0;
            hash_key       = ~key;
            message        = ~bytes;
            cycles = 1;
            while (!hash_valid && cycles < 100) begin
                @(negedge clock);
                cycles = cycles + 1;
            end
            if (hash_valid && hash == expected) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("siphash: length %0d key %h gives %h, expected %h", length, key, hash, expected);
            end
        end
    endtask

    initial begin
        repeat (4) @(negedge clock);
        reset = 1'b0;

        // published vector, empty message and key 00 01 .. 0f
        run_vector(128'h0f0e0d0c0b0a09080706050403020100, 4'd0, 120'd0, 64'h726fdb47dd0e0e31);
        $display("siphash: empty message took %0d cycles", cycles);

        if (!$value$plusargs("vectors=%s", vector_path)) begin
            $display("siphash: no vector file given");
            failed = failed + 1;
        end else begin
            file = $fopen(vector_path, "r");
            if (file == 0) begin
                $display("siphash: cannot open the vector file");
                failed = failed + 1;
            end else begin
                fields = $fscanf(file, "%h %h %h %h\n", vector_key, vector_length, vector_message, vector_hash);
                while (fields == 4) begin
                    run_vector(vector_key, vector_length, vector_message, vector_hash);
                    fields = $fscanf(file, "%h %h %h %h\n", vector_key, vector_length, vector_message, vector_hash);
                end
                $fclose(file);
            end
        end

        if (passed < 2) begin
            $display("siphash: too few vectors ran");
            failed = failed + 1;
        end
        $display("siphash: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
