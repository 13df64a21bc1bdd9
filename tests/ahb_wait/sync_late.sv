// ==========================================================================
// sync_late.sv: sync_2ff with a third stage, for the measurement in which
// every synchronizer resolves one cycle late
// ==========================================================================

module sync_2ff (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic meta;
    logic late;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= 1'b0;
            late <= 1'b0;
            q    <= 1'b0;
        end else begin
            meta <= d;
            late <= meta;
            q    <= late;
        end
    end

endmodule
