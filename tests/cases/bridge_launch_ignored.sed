# The hclk half ignores every launch, so the core side never sees a request
s/end else if (launch) begin/end else if (1'b0) begin/
