s/^slow: setup WNS [0-9.]*/slow: setup WNS -3.00/
s/^slow setup_wns [0-9.]*/slow setup_wns -3.00/
