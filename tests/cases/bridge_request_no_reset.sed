# The request toggle keeps its value through a core reset
/if (!bridge_rst_n) begin/{
n
s/bridge_req <= 1'b0;/bridge_req <= bridge_req;/
}
