bind mxu_checker column_beat_unread u_column_beat_unread (.*);
