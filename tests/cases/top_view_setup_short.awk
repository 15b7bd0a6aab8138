/pin\("ld0_req_valid"\)/ { port = 1 }
port && /timing_type : setup_rising;/ { setup = 1 }
setup && /"/ && !/:/ {
    line = ""
    while (match($0, /-?[0-9]+(\.[0-9]+)?/)) {
        line = line substr($0, 1, RSTART - 1) sprintf("%.2f", substr($0, RSTART, RLENGTH) - 5)
        $0 = substr($0, RSTART + RLENGTH)
    }
    $0 = line $0
}
setup && /^      }/ { setup = 0; port = 0 }
{ print }
