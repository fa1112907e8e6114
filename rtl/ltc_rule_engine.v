// Rule engine

module ltc_rule_engine (
    input  wire [127:0] fields,
    input  wire         taken,
    input  wire [6:0]   type_hit,
    input  wire [7:0]   state_hit,
    input  wire [7:0]   rule_value,
    input  wire [7:0]   rule_mask,
    input  wire [15:0]  rule_field,
    input  wire [2:0]   rule_fail,
    input  wire [7:0]   rule_state_mask,
    input  wire [6:0]   rule_type_mask,
    output wire         violation,
    output wire [7:0]   value
);

    reg  [7:0] selected;
    wire       equal;
    wire       less;
    wire       greater;
    wire       fails;
    wire       qualified;
    integer    f;

    // Select the field with the one-hot field number
    always @(*) begin
        selected = 8'd0;
        for (f = 0; f < 16; f = f + 1)
            selected = selected | (fields[8*f +: 8] & {8{rule_field[f]}});
    end

    assign value = selected & rule_mask;

    // Compare against the rule value
    assign equal = (value == rule_value);
    assign less = (value < rule_value);
    assign greater = ~equal & ~less;

    // rule_fail holds the outcomes that violate: bit 0 less, bit 1 equal, bit 2 greater
    assign fails = (rule_fail[0] & less) | (rule_fail[1] & equal) | (rule_fail[2] & greater);

    // Qualify on set type and lane state
    assign qualified = (|(type_hit & rule_type_mask)) & (|(state_hit & rule_state_mask));

    assign violation = taken & qualified & fails;

endmodule
