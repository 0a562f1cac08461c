module elr_csa_reduce #(
  parameter int INPUTS  = 8,
  parameter int OUTPUTS = 2,
  parameter int WIDTH   = 16
) (
  input  logic [WIDTH-1:0] operand [INPUTS],
  output logic [WIDTH-1:0] result  [OUTPUTS]
);

  function automatic int count_after(int layer);
    int count;
    count = INPUTS;
    for (int step = 0; step < layer; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int layer_total();
    int count;
    int layers;
    count = INPUTS;
    layers = 0;
    for (int step = 0; step < INPUTS; step++) begin
      if (count > OUTPUTS) begin
        count = count - count / 3;
        layers = layers + 1;
      end
    end
    return layers;
  endfunction

  localparam int LAYERS = layer_total();
  localparam int FINAL  = count_after(LAYERS);

  // 3:2 compression layers, leftovers pass straight through
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    localparam int COUNT  = count_after(layer);
    localparam int GROUPS = COUNT / 3;
    logic [WIDTH-1:0] source [COUNT];
    logic [WIDTH-1:0] next [COUNT-GROUPS];

    for (genvar index = 0; index < COUNT; index++) begin : g_source
      if (layer == 0) begin : g_operand
        assign source[index] = operand[index];
      end else begin : g_previous
        assign source[index] = g_layer[layer-1].next[index];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = source[3*group];
      assign b = source[3*group+1];
      assign c = source[3*group+2];
      assign next[2*group] = a ^ b ^ c;
      assign next[2*group+1] = {((a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0])), 1'b0};
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
      assign next[rest-GROUPS] = source[rest];
    end
  end

  for (genvar index = 0; index < OUTPUTS; index++) begin : g_result
    if (index >= FINAL) begin : g_zero
      assign result[index] = '0;
    end else if (LAYERS == 0) begin : g_direct
      assign result[index] = operand[index];
    end else begin : g_used
      assign result[index] = g_layer[LAYERS-1].next[index];
    end
  end

endmodule
