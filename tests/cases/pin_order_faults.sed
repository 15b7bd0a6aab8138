# Store request handshake swapped
s/^\(   [0-9]*, \)st_req_valid, input,/\1SWAPPED,/
s/^\(   [0-9]*, \)st_req_ready, output,/\1st_req_valid, input,/
s/^\(   [0-9]*, \)SWAPPED,/\1st_req_ready, output,/

# Bits 0 and 2 of the second load response's way swapped
s/^\(   [0-9]*, \)ld1_rsp_way\[0\],/\1SWAPPED,/
s/^\(   [0-9]*, \)ld1_rsp_way\[2\],/\1ld1_rsp_way[0],/
s/^\(   [0-9]*, \)SWAPPED,/\1ld1_rsp_way[2],/

# Core reset left off the west edge
/^   [0-9]*, rst_n, /d
