# laypnr's follow_edits, called before the ECO's edits, opens the session in
# which its second call places and routes them.
follow_edits
set ::eco_session 1
