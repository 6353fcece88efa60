module hix_axi_slice #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    // A two-entry queue. in_ready comes from the count register, and out_ready, which comes from the pin, only
    // moves the read pointer and the count: the data registers load on the write side alone, so the pin does not
    // fan out to them (run place-3 to cts of the write-data slice: out_ready reached 257 load enables and missed
    // setup by 33 ps). The port behaviour is that of a main register with a skid register behind it.
    logic [1:0]       count;
    logic             write_pointer;
    logic             read_pointer;
    logic [WIDTH-1:0] entry0;
    logic [WIDTH-1:0] entry1;
    logic             push;
    logic             pop;

    assign push = in_valid && in_ready;
    assign pop = out_valid && out_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            count <= count + {1'b0, push} - {1'b0, pop};
            if (push) write_pointer <= !write_pointer;
            if (pop) read_pointer <= !read_pointer;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry0 <= '0;
        end else if (push && !write_pointer) begin
            entry0 <= in_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry1 <= '0;
        end else if (push && write_pointer) begin
            entry1 <= in_data;
        end
    end

    assign in_ready = count != 2'd2;
    assign out_valid = count != 2'd0;
    assign out_data = read_pointer ? entry1 : entry0;

endmodule
