# Before the timing views of a block: plain tables, without the sign-off aim that its
# database keeps

set_signoff_aim -off
