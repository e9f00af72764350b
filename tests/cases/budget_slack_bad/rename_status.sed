s/\bstat_/status_/g
