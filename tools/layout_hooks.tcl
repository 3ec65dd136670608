# effort is not kept in the database, so every stage pins it
set_effort normal
