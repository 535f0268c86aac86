# the top's fetch response ready loses its reset
/fetch_rsp_ready <= 1'b0;/d
