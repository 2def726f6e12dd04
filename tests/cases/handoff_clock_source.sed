s/^\(set_\(input\|output\)_delay -clock [a-z_]* -m\(ax\|in\)\) -\?[0-9.]* \(.*\);# budget \([0-9.]*\)$/\1 \5 \4;# budget \5/
