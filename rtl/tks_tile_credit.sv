// -----------------------------------------------------------------------------
// tks_tile_credit.sv : credit check and credit return of the tile
// -----------------------------------------------------------------------------

module tks_tile_credit #(
  parameter int CREDITS = 12
) (
  input  logic       clk,
  input  logic       reset,

  input  logic       in_valid,
  output logic       accept,
  input  logic       drop,
  input  logic       pop,

  output logic       in_credit,
  output logic       in_nocredit,
  output logic [3:0] owed,
  output logic       granted,
  output logic [3:0] outstanding
);

  logic       issue;
  logic [3:0] owed_more;
  logic [3:0] owed_less;
  logic [3:0] owed_next;

  // Credit check
  assign accept = in_valid && (outstanding != '0) && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_nocredit <= 1'b0;
    end else begin
      in_nocredit <= in_valid && (outstanding == '0);
    end
  end

  // Credits held by the bank
  // A pulse reaches the bank through the feeder's credit register, and the
  // earliest beat that spends it comes back through the feeder's beat register,
  // so the credit counts here from two cycles after the pulse.
  always_ff @(posedge clk) begin
    if (reset) begin
      granted     <= 1'b0;
      outstanding <= '0;
    end else begin
      granted     <= in_credit;
      outstanding <= outstanding + 4'(granted) - 4'(accept);
    end
  end

  // Credits owed to the bank
  // A drop or a pop in this cycle goes straight into the pulse register, so the
  // credit round trip stays at six cycles. The drop arrives late from the
  // filter, so it only selects among counts prepared from the register.
  assign issue     = (owed != '0) || drop || pop;
  assign owed_more = owed + 1'b1;
  assign owed_less = (owed != '0) ? owed - 1'b1 : '0;

  always_comb begin
    case ({drop, pop})
      2'b11:   owed_next = owed_more;
      2'b10:   owed_next = owed;
      2'b01:   owed_next = owed;
      default: owed_next = owed_less;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owed      <= 4'(CREDITS);
      in_credit <= 1'b0;
    end else begin
      owed      <= owed_next;
      in_credit <= issue;
    end
  end

`ifndef SYNTHESIS
  // A random start can hold the reset low for the first cycles, before the
  // first reset has arrived, so the checks wait until one has been seen.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Counter ranges
  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (owed <= 4'(CREDITS));
      assert (outstanding <= 4'(CREDITS));
    end
  end
`endif

endmodule
