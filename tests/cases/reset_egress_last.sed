/^ *if (!rst_n) begin$/,/^ *end else begin$/{
/out_last_q <= 1'b0;/d
}
