// ==========================================================================
// ahb_wait_tb.sv: wait states of the AHB slave and the place of the
// compute cycle that serves a transfer, measured at many clock phases
// ==========================================================================

`timescale 1ps/1ps

module ahb_wait_tb;

    logic        clk = 1'b0, hclk = 1'b0, rst_n = 1'b0, hresetn = 1'b0;
    logic        hsel = 1'b0, hwrite = 1'b0, hready = 1'b1;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = '0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    wire  [31:0] hrdata;
    wire         hreadyout, hresp;
    wire [223:0] psum_out_data;
    wire         psum_out_valid;
    wire  [3:0]  scan_out;

    rxbf_slice dut (
        .clk, .rst_n,
        .adc0_data(12'd0), .adc0_valid(1'b0), .adc0_start(1'b0),
        .adc1_data(12'd0), .adc1_valid(1'b0), .adc1_start(1'b0),
        .psum_in_data(224'd0), .psum_in_valid(1'b0), .psum_out_data, .psum_out_valid,
        .dly_data(128'd0), .dly_valid(1'b0),
        .hclk, .hresetn, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready,
        .hrdata, .hreadyout, .hresp,
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out
    );

    // clk at 100 MHz; hclk at +hper (ps) from +phase (ps), so that a period
    // a little off 20 ns walks the phase between the clocks
    int phase_ps;
    int hper;
    initial forever #5000 clk = ~clk;
    initial begin
        if (!$value$plusargs("phase=%d", phase_ps)) phase_ps = 0;
        if (!$value$plusargs("hper=%d", hper)) hper = 20000;
        #(phase_ps);
        forever #(hper / 2) hclk = ~hclk;
    end

    // The service cycle ends where the compute side registers the acknowledge
    realtime ack_rise;
    always @(posedge dut.u_config_regs.ack) ack_rise = $realtime;

    int  min_waits, max_waits, errors;
    real min_gap, max_gap;

    task automatic clear_figures();
        min_waits = 99; max_waits = 0; min_gap = 1e9; max_gap = 0; errors = 0;
    endtask

    // A pipelined master: the next address phase is presented during the
    // data phase of the transfer before and is taken at its completion edge.
    // With spaced set, eight idle cycles separate the transfers.
    task automatic transfers(int count, bit spaced);
        int      waits;
        realtime done;
        real     gap;
        hsel <= 1'b1; htrans <= 2'b10; haddr <= 12'h008; hwrite <= 1'b1;
        @(posedge hclk);
        for (int i = 0; i < count; i++) begin
            hwdata <= 32'h0001_0001 * i;
            if (spaced || i == count - 1) begin
                hsel <= 1'b0; htrans <= 2'b00;
            end else begin
                hsel <= 1'b1; htrans <= 2'b10; haddr <= 12'h008; hwrite <= i[0];
            end
            waits = 0;
            @(posedge hclk);
            while (!hreadyout) begin
                waits++;
                @(posedge hclk);
            end
            done = $realtime;
            if (hresp) errors++;
            gap = (done - ack_rise) / 1000.0;
            if (waits < min_waits) min_waits = waits;
            if (waits > max_waits) max_waits = waits;
            if (gap < min_gap) min_gap = gap;
            if (gap > max_gap) max_gap = gap;
            if (spaced && i < count - 1) begin
                repeat (8) @(posedge hclk);
                hsel <= 1'b1; htrans <= 2'b10; haddr <= 12'h008; hwrite <= i[0];
                @(posedge hclk);
            end
        end
    endtask

    initial begin
        #100ns;
        rst_n = 1'b1; hresetn = 1'b1;
        #200ns;
        @(posedge hclk);
        clear_figures();
        transfers(40, 1'b1);
        $display("AHB phase_ps %0d hper_ps %0d spaced waits %0d to %0d service_end_to_completion_ns %.1f to %.1f errors %0d",
                 phase_ps, hper, min_waits, max_waits, min_gap, max_gap, errors);
        clear_figures();
        transfers(80, 1'b0);
        $display("AHB phase_ps %0d hper_ps %0d back_to_back waits %0d to %0d service_end_to_completion_ns %.1f to %.1f errors %0d",
                 phase_ps, hper, min_waits, max_waits, min_gap, max_gap, errors);
        $finish;
    end


endmodule
