// Memory BIST against faulty RAM models

`timescale 1ns/1ps

module bist_fault_tb;

    localparam int LANES = 3;
    localparam int MACROS = 3 * LANES;
    localparam real CLK_NS = 1.111;

    // March C- takes 10 operations a word and four drain cycles, over eight backgrounds.
    localparam int BIST_CYCLES = 8 * (10 * 256 + 4);
    localparam int POLL_CYCLES = 20;
    localparam int POLL_LIMIT = int'(2.0 * BIST_CYCLES * CLK_NS / (10.0 * POLL_CYCLES)) + 1;
    localparam real WATCHDOG_NS = 8.0 * BIST_CYCLES * CLK_NS;

    logic                 clk = 1'b0;
    logic                 rst_n = 1'b0;
    logic                 ring_clk = 1'b0;
    logic                 ring_rst_n = 1'b0;
    logic [LANES-1:0]     sym_valid = '0;
    logic [LANES-1:0]     sym_ready;
    logic [32*LANES-1:0]  sym_data = '0;
    logic [LANES-1:0]     retry_valid;
    logic [LANES-1:0]     retry_ready = '1;
    logic [16*LANES-1:0]  retry_data;
    logic                 axis_tvalid;
    logic                 axis_tready = 1'b1;
    logic [63:0]          axis_tdata;
    logic [7:0]           axis_tkeep;
    logic                 axis_tlast;
    logic                 ring_in_valid = 1'b0;
    logic [15:0]          ring_in_data = '0;
    logic                 ring_out_valid;
    logic [15:0]          ring_out_data;
    logic                 test_mode = 1'b0;
    logic                 scan_en = 1'b0;
    logic [7:0]           scan_in = '0;
    logic [7:0]           scan_out;

`include "ring_master.svh"

    mahogany_tgp dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .sym_valid      (sym_valid),
        .sym_ready      (sym_ready),
        .sym_data       (sym_data),
        .retry_valid    (retry_valid),
        .retry_ready    (retry_ready),
        .retry_data     (retry_data),
        .axis_tvalid    (axis_tvalid),
        .axis_tready    (axis_tready),
        .axis_tdata     (axis_tdata),
        .axis_tkeep     (axis_tkeep),
        .axis_tlast     (axis_tlast),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_node_id   (NODE_ID),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // clocks
    always #(CLK_NS / 2.0) clk = ~clk;

    initial begin
        #3.3;
        forever #5 ring_clk = ~ring_clk;
    end

    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] fail_bits;
    logic [MACROS-1:0] expected;
    logic        ok;
    logic        started = 1'b0;
    int          stall_cycles = 0;
    int          polls;
    int          errors = 0;

    task automatic fail(input string text);
        $display("bist: ERROR %s", text);
        errors = errors + 1;
    endtask

    task automatic read_register(input logic [7:0] address, output logic [15:0] data);
        logic done;
        ring_access(1'b0, address, 16'h0000, data, done);
        if (!done)
            fail($sformatf("no answer to a read of register 0x%02h", address));
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("expect_fail=%h", expected))
            expected = '0;
        $display("bist: expecting BIST_FAIL 0x%03h", expected);

        // reset both domains
        repeat (20) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("bist: resets released at %0t", $time);

        // Wait for the core to load its settings. The ring's copy of STATUS is refreshed
        // only every 64 ring cycles, so the first reads may still show the reset value.
        repeat (100) @(posedge ring_clk);
        polls = 0;
        do begin
            read_register(8'h02, status);
            polls = polls + 1;
        end while (status[4] !== 1'b0 && polls < 100 && errors == 0);
        if (status[4] !== 1'b0)
            fail($sformatf("core still loading, STATUS 0x%04h", status));
        read_register(8'h00, value);
        $display("bist: ID 0x%04h, STATUS 0x%04h", value, status);
        if (value !== 16'h4D30 + LANES)
            fail($sformatf("ID reads 0x%04h", value));

        // start BIST
        started = 1'b1;
        ring_access(1'b1, 8'h01, 16'h0001, value, ok);
        if (!ok)
            fail("no answer to the CONTROL write");
        $display("bist: start written at %0t", $time);

        // poll for done for twice the run's length
        polls = 0;
        do begin
            repeat (POLL_CYCLES) @(posedge ring_clk);
            read_register(8'h02, status);
            polls = polls + 1;
        end while (status[1] !== 1'b1 && polls < POLL_LIMIT && errors == 0);
        if (status[1] !== 1'b1)
            fail($sformatf("BIST not done after %0d polls, STATUS 0x%04h", polls, status));
        $display("bist: done after %0d polls at %0t", polls, $time);

        // read the result after two status refreshes
        repeat (130) @(posedge ring_clk);
        read_register(8'h02, status);
        read_register(8'h03, fail_bits);
        $display("bist: STATUS 0x%04h BIST_FAIL 0x%04h", status, fail_bits);
        if (status[0] !== 1'b0)
            fail("STATUS still shows BIST running");
        if (status[3] !== 1'b0)
            fail("STATUS shows the start refused");
        if (status[2] !== (expected != 0))
            fail($sformatf("STATUS failed bit is %b", status[2]));
        if (fail_bits !== 16'(expected))
            fail($sformatf("BIST_FAIL is 0x%04h, not 0x%04h", fail_bits, expected));
        $display("bist: sym_ready low for %0d cycles", stall_cycles);
        if (stall_cycles < BIST_CYCLES || stall_cycles > BIST_CYCLES + 16)
            fail($sformatf("BIST held sym_ready low for %0d cycles, not the %0d of a whole run",
                           stall_cycles, BIST_CYCLES));
        if (errors == 0)
            $display("bist: RESULT PASS");
        else
            $display("bist: RESULT FAIL (%0d errors)", errors);
        $finish;
    end

    // count the cycles that BIST holds sym_ready low
    always @(posedge clk)
        if (started && sym_ready !== '1)
            stall_cycles <= stall_cycles + 1;

    // watchdog
    initial begin
        #(WATCHDOG_NS);
        $display("bist: ERROR watchdog expired at %0t", $time);
        $display("bist: RESULT FAIL (watchdog)");
        $finish;
    end

endmodule
