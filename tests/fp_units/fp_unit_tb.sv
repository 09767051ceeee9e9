// Arithmetic unit testbench

module fp_unit_tb;

  import smb_pkg::*;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Operand registers and the units under test
  logic [31:0] operand_a = '0;
  logic [31:0] operand_b = '0;
  logic [31:0] product;
  logic [31:0] sum;
  logic [31:0] exp_result;
  logic [31:0] recip_result;
  logic [15:0] bf16_result;

  smb_fp_mul u_mul (
    .clk    (clk),
    .a      (operand_a),
    .b      (operand_b),
    .product(product)
  );

  smb_fp_add u_add (
    .clk(clk),
    .a  (operand_a),
    .b  (operand_b),
    .sum(sum)
  );

  smb_fp_exp u_exp (
    .clk    (clk),
    .operand(operand_a),
    .result (exp_result)
  );

  smb_fp_recip u_recip (
    .clk    (clk),
    .operand(operand_a),
    .result (recip_result)
  );

  smb_bf16_round u_bf16 (
    .value  (operand_a),
    .rounded(bf16_result)
  );

  string unit;
  string case_file;
  int latency;
  int operand_count;
  logic [31:0] a_values[$];
  logic [31:0] b_values[$];
  logic [31:0] expected_values[$];
  int mismatches = 0;

  typedef enum int {
    UNIT_MUL,
    UNIT_ADD,
    UNIT_EXP,
    UNIT_RECIP,
    UNIT_BF16
  } unit_type;

  unit_type selected;

  function automatic logic [31:0] unit_output();
    case (selected)
      UNIT_MUL: return product;
      UNIT_ADD: return sum;
      UNIT_EXP: return exp_result;
      UNIT_RECIP: return recip_result;
      default: return {16'd0, bf16_result};
    endcase
  endfunction

  // Read one vector per line after the header line
  task automatic read_cases();
    int handle;
    int fields;
    string header;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;

    handle = $fopen(case_file, "r");
    if (handle == 0) begin
      $display("cannot open %s", case_file);
      $display("UNIT FAIL");
      $finish;
    end
    void'($fgets(header, handle));
    while (!$feof(handle)) begin
      if (operand_count == 2) begin
        fields = $fscanf(handle, "%h %h %h\n", first, second, third);
      end else begin
        fields = $fscanf(handle, "%h %h\n", first, third);
        second = '0;
      end
      if (fields != operand_count + 1) begin
        $display("%s: cannot read vector %0d", case_file, a_values.size());
        $display("UNIT FAIL");
        $finish;
      end
      a_values.push_back(first);
      b_values.push_back(second);
      expected_values.push_back(third);
    end
    $fclose(handle);
  endtask

  // Compare one result with the model
  task automatic check(int index);
    logic [31:0] got;
    got = unit_output();
    if (got !== expected_values[index]) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("  vector %0d: a %08h b %08h gave %08h, expected %08h", index,
                 a_values[index], b_values[index], got, expected_values[index]);
      end
    end
    if ((index + 1) % 1000 == 0) begin
      $display("  %0d vectors checked, %0d mismatches", index + 1, mismatches);
    end
  endtask

  initial begin
    if (!$value$plusargs("unit=%s", unit) || !$value$plusargs("cases=%s", case_file)) begin
      $display("usage: +unit=mul|add|exp|recip|bf16 +cases=FILE");
      $display("UNIT FAIL");
      $finish;
    end

    // Take the latency from the package
    if (unit == "mul") begin
      selected = UNIT_MUL;
      latency = MUL_LATENCY;
      operand_count = 2;
    end else if (unit == "add") begin
      selected = UNIT_ADD;
      latency = ADD_LATENCY;
      operand_count = 2;
    end else if (unit == "exp") begin
      selected = UNIT_EXP;
      latency = EXP_LATENCY;
      operand_count = 1;
    end else if (unit == "recip") begin
      selected = UNIT_RECIP;
      latency = RECIP_LATENCY;
      operand_count = 1;
    end else if (unit == "bf16") begin
      selected = UNIT_BF16;
      latency = 0;
      operand_count = 1;
    end else begin
      $display("unknown unit %s", unit);
      $display("UNIT FAIL");
      $finish;
    end

    read_cases();
    $display("unit %s: %0d vectors, latency %0d", unit, a_values.size(), latency);
    if (a_values.size() == 0) begin
      $display("UNIT FAIL");
      $finish;
    end

    // Change operands between edges; the first unit register takes them at the next edge
    for (int step = 0; step < a_values.size() + latency; step++) begin
      @(negedge clk);
      if (latency > 0 && step >= latency) begin
        check(step - latency);
      end
      if (step < a_values.size()) begin
        operand_a = a_values[step];
        operand_b = b_values[step];
      end
      #1;
      if (latency == 0 && step < a_values.size()) begin
        check(step);
      end
    end

    $display("unit %s: %0d vectors, %0d mismatches", unit, a_values.size(), mismatches);
    if (mismatches == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
