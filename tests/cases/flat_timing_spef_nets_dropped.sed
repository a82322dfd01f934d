# one net in ten left out of the partition's SPEF
/^\*D_NET \*[0-9]*7 /,/^\*END/d
