# hold on scan_en in shift mode made negative at the fast corner
s/^\(shift scan_en fast: setup WNS [0-9.]* ps, hold WNS \)[0-9.]*/\1-2.00/
