s/^( *for \(int i = 0; i < )40(; i\+\+\) begin)$/\1120\2/
s/^( *while \(status\[1\] !== 1'b1 && polls < )60(\) begin)$/\1400\2/
s/^( *expected = m == 13 \? 640 : )2560;$/\1m == 12 ? 20480 : 2560;/
s/^( *reg_write\(REG_TABLE_ADDR, \{)21'd0, (3'\(TBL_LOG\), 8'\(index\)\}\);)$/\113'd0, 3'(index >> 8), 5'd0, \2/
s/^( *default: )fail\(\$sformatf\("unknown case %s", name\)\);$/\1log2k_case(name);/
$i `include "log2k_cases.svh"
