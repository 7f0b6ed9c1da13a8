`default_nettype none

module crossing_pair (
    input  wire       clock_a,
    input  wire       clock_b,
    input  wire       reset_a,
    input  wire       reset_b,
    input  wire       write,
    input  wire [7:0] write_data,
    input  wire       read,
    output wire [7:0] read_data,
    output wire       empty,
    output wire       full,
    input  wire       send,
    output wire [7:0] setting,
    output wire       stray
);

    wire [4:0] write_level;
    wire [4:0] read_level;

    async_fifo #(.WIDTH(8), .ADDRESS_WIDTH(4)) fifo (
        .write_clock  (clock_a),
        .write_reset  (reset_a),
        .write_enable (write),
        .write_data   (write_data),
        .write_full   (full),
        .write_level  (write_level),
        .read_clock   (clock_b),
        .read_reset   (reset_b),
        .read_enable  (read),
        .read_data    (read_data),
        .read_empty   (empty),
        .read_level   (read_level)
    );

    config_crossing #(.WIDTH(8)) setting_crossing (
        .source_clock      (clock_a),
        .source_reset      (reset_a),
        .source_send       (send),
        .source_data       (write_data ^ {3'd0, write_level}),
        .destination_clock (clock_b),
        .destination_reset (reset_b),
        .destination_data  (setting)
    );

`ifdef PLANT_UNSYNCHRONIZED
    // a level from clock_a read straight into clock_b logic
    reg stray_source;
    reg stray_sink;

    always @(posedge clock_a)
        stray_source <= ^write_data;

    always @(posedge clock_b)
        stray_sink <= stray_source ^ read_level[0];

    assign stray = stray_sink;
`else
    assign stray = read_level[0];
`endif

endmodule

`default_nettype wire
