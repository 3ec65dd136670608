module tdc_edge_encoder (
    input  wire [127:0] corrected,
    output reg  [6:0]   code,
    output reg          found,
    output reg          several
);

reg [127:0] node_found;
reg [127:0] node_several;
reg [895:0] node_code;
integer level;
integer node;

always @* begin
    // edge positions, with b[128] = 0
    node_found = corrected & ~{1'b0, corrected[127:1]};
    node_several = 128'd0;
    node_code = 896'd0;

    // pairwise tree, the lower half wins
    for (level = 0; level < 7; level = level + 1) begin
        for (node = 0; node < (64 >> level); node = node + 1) begin
            node_several[node] = node_several[2*node] | node_several[2*node+1] | (node_found[2*node] & node_found[2*node+1]);
            node_code[7*node +: 7] = node_found[2*node] ? node_code[14*node +: 7] : (node_code[14*node+7 +: 7] | (7'd1 << level));
            node_found[node] = node_found[2*node] | node_found[2*node+1];
        end
    end

    code = node_code[6:0];
    found = node_found[0];
    several = node_several[0];
end

endmodule
