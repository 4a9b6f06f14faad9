module irc_mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        drain_done,
    input  wire [13:0] macro_fail,
    output wire        active,
    output wire        running,
    output wire        done,
    output wire        pass,
    output wire [13:0] status_fail,
    output wire        history_clear,
    output wire [13:0] bist_sel,
    output wire [7:0]  bist_addr,
    output wire        bist_we,
    output wire        bist_re,
    output wire [1:0]  bist_pattern,
    output wire [1:0]  bist_compare,
    output wire        bist_check
);

    localparam STATE_IDLE = 3'd0;
    localparam STATE_PENDING = 3'd1;
    localparam STATE_LEAD = 3'd2;
    localparam STATE_RUN = 3'd3;
    localparam STATE_TAIL = 3'd4;
    localparam STATE_FINISH = 3'd5;

    // march c- elements
    localparam ELEMENT_W0 = 3'd0;
    localparam ELEMENT_LAST = 3'd5;

    reg  [2:0]  state;
    reg         active_q;
    reg         running_q;
    reg  [2:0]  element;
    reg  [7:0]  address;
    reg         phase;
    reg  [2:0]  tail_count;
    reg  [13:0] select;
    reg         write_q;
    reg         read_q;
    reg         data_q;
    reg  [1:0]  compare_pipe;
    reg  [1:0]  check_pipe;
    reg  [13:0] fail_q;
    reg         done_q;
    reg         pass_q;
    reg         history_clear_q;
    wire        controller_clk;

    reg  [2:0]  next_element;
    reg  [7:0]  next_address;
    reg         next_phase;
    wire        two_ops;
    wire        last_address;
    wire        last_op;

    function element_descending;
        input [2:0] value;
        begin
            element_descending = (value == 3'd3) || (value == 3'd4);
        end
    endfunction

    function element_pair;
        input [2:0] value;
        begin
            element_pair = (value != ELEMENT_W0) && (value != ELEMENT_LAST);
        end
    endfunction

    function op_write;
        input [2:0] value;
        input       second;
        begin
            op_write = (value == ELEMENT_W0) || (element_pair(value) && second);
        end
    endfunction

    function op_read;
        input [2:0] value;
        input       second;
        begin
            op_read = (value == ELEMENT_LAST) || (element_pair(value) && !second);
        end
    endfunction

    // written value, or expected value of a read
    function op_data;
        input [2:0] value;
        input       second;
        begin
            if (op_read(value, second)) begin
                op_data = (value == 3'd2) || (value == 3'd4);
            end else begin
                op_data = (value == 3'd1) || (value == 3'd3);
            end
        end
    endfunction

    assign two_ops = element_pair(element);
    assign last_address = element_descending(element) ? (address == 8'd0) : (address == 8'd255);
    assign last_op = (element == ELEMENT_LAST) && last_address;

    always @(*) begin
        next_element = element;
        next_address = address;
        next_phase = 1'b0;
        if (two_ops && !phase) begin
            next_phase = 1'b1;
        end else if (last_address) begin
            next_element = element + 3'd1;
            next_address = element_descending(element + 3'd1) ? 8'd255 : 8'd0;
        end else if (element_descending(element)) begin
            next_address = address - 8'd1;
        end else begin
            next_address = address + 8'd1;
        end
    end

    irc_clock_gate u_gate (
        .clk(clk),
        .enable(start | active_q | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(controller_clk)
    );

    always @(posedge controller_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            active_q <= 1'b0;
            running_q <= 1'b0;
            element <= ELEMENT_W0;
            address <= 8'd0;
            phase <= 1'b0;
            tail_count <= 3'd0;
            select <= 14'd0;
            write_q <= 1'b0;
            read_q <= 1'b0;
            data_q <= 1'b0;
            compare_pipe <= 2'b00;
            check_pipe <= 2'b00;
            fail_q <= 14'd0;
            done_q <= 1'b0;
            pass_q <= 1'b0;
            history_clear_q <= 1'b0;
        end else begin
            check_pipe <= {check_pipe[0], read_q};
            compare_pipe <= {compare_pipe[0], data_q};
            write_q <= 1'b0;
            read_q <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_PENDING;
                        active_q <= 1'b1;
                        done_q <= 1'b0;
                        pass_q <= 1'b0;
                        fail_q <= 14'd0;
                    end
                end
                STATE_PENDING: begin
                    if (drain_done) begin
                        state <= STATE_LEAD;
                        running_q <= 1'b1;
                        select <= 14'd1;
                    end
                end
                STATE_LEAD: begin
                    state <= STATE_RUN;
                    element <= ELEMENT_W0;
                    address <= 8'd0;
                    phase <= 1'b0;
                    write_q <= 1'b1;
                    data_q <= 1'b0;
                end
                STATE_RUN: begin
                    if (last_op) begin
                        state <= STATE_TAIL;
                        tail_count <= 3'd0;
                    end else begin
                        element <= next_element;
                        address <= next_address;
                        phase <= next_phase;
                        write_q <= op_write(next_element, next_phase);
                        read_q <= op_read(next_element, next_phase);
                        data_q <= op_data(next_element, next_phase);
                    end
                end
                STATE_TAIL: begin
                    tail_count <= tail_count + 3'd1;
                    // the last compare reaches the collar flag in the fourth tail cycle; the other
                    // four leave room for added register stages on the bus and the fail lines
                    if (tail_count == 3'd7) begin
                        fail_q <= fail_q | (macro_fail & select);
                        if (select[13]) begin
                            state <= STATE_FINISH;
                            select <= 14'd0;
                            history_clear_q <= 1'b1;
                        end else begin
                            state <= STATE_LEAD;
                            select <= {select[12:0], 1'b0};
                        end
                    end
                end
                STATE_FINISH: begin
                    state <= STATE_IDLE;
                    active_q <= 1'b0;
                    running_q <= 1'b0;
                    history_clear_q <= 1'b0;
                    done_q <= 1'b1;
                    pass_q <= ~|fail_q;
                end
                default: begin
                    state <= STATE_IDLE;
                    active_q <= 1'b0;
                    running_q <= 1'b0;
                    select <= 14'd0;
                end
            endcase
        end
    end

    assign active = active_q;
    assign running = running_q;
    assign done = done_q;
    assign pass = pass_q;
    assign status_fail = fail_q;
    assign history_clear = history_clear_q;
    assign bist_sel = select;
    assign bist_addr = address;
    assign bist_we = write_q;
    assign bist_re = read_q;
    assign bist_pattern = {2{data_q}};
    assign bist_compare = {2{compare_pipe[1]}};
    assign bist_check = check_pipe[1];

endmodule
