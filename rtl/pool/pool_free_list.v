// ============================================================================
// pool_free_list.v  Free word list of the envelope pool
// ============================================================================

module pool_free_list (
    input  wire        clk,
    input  wire        rst,

    input  wire        push_valid,
    input  wire [10:0] push_addr,

    output reg         free_valid,
    input  wire        free_ready,
    output reg  [10:0] free_addr,

    output wire [11:0] free_count
);

    // Words never handed out since reset come from a counter, so the list
    // needs no fill after reset.
    reg  [11:0] fresh;
    reg  [11:0] write_ptr;
    reg  [11:0] read_ptr;
    reg  [1:0]  in_flight;
    reg         waiting;
    wire [10:0] list_out;

    wire take       = free_valid && free_ready;
    wire out_space  = !free_valid || take;
    wire list_empty = write_ptr == read_ptr;
    wire fresh_left = !fresh[11];

    // Pushes are registered before the list write.
    reg         push_hold;
    reg  [10:0] push_word;

    // One list read at a time: two clocks through the block and its output
    // register, then the word waits until the output register is free.
    wire issue = !fresh_left && !list_empty && in_flight == 2'd0 && !waiting;

    ebr_outreg #(.WIDTH(11), .ADDR_BITS(11)) list (
        .write_clk    (clk),
        .write_enable (push_hold),
        .write_addr   (write_ptr[10:0]),
        .write_data   (push_word),
        .read_clk     (clk),
        .read_enable  (issue),
        .read_addr    (read_ptr[10:0]),
        .read_data    (list_out)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fresh      <= 12'd0;
            push_hold  <= 1'b0;
            push_word  <= 11'd0;
            write_ptr  <= 12'd0;
            read_ptr   <= 12'd0;
            in_flight  <= 2'd0;
            waiting    <= 1'b0;
            free_valid <= 1'b0;
            free_addr  <= 11'd0;
        end else begin
            push_hold <= push_valid;
            push_word <= push_addr;
            if (push_hold)
                write_ptr <= write_ptr + 12'd1;
            if (issue)
                read_ptr <= read_ptr + 12'd1;
            in_flight <= {in_flight[0], issue};

            if (out_space) begin
                if (waiting || in_flight[1]) begin
                    free_valid <= 1'b1;
                    free_addr  <= list_out;
                    waiting    <= 1'b0;
                end else if (fresh_left) begin
                    free_valid <= 1'b1;
                    free_addr  <= fresh[10:0];
                    fresh      <= fresh + 12'd1;
                end else begin
                    free_valid <= 1'b0;
                end
            end else if (in_flight[1]) begin
                waiting <= 1'b1;
            end
        end
    end

    // Words held here, counted from the registered push so that the push
    // logic stays off the count's carry chain.
    reg  [11:0] held;

    always @(posedge clk or posedge rst) begin
        if (rst)
            held <= 12'd2048;
        else
            held <= held + {11'd0, push_hold} - {11'd0, take};
    end

    assign free_count = held;

endmodule
